module qm_top #(
  parameter int FLOWS = 1024
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          ing_desc_valid,
  output logic          ing_desc_ready,
  input  logic [23:0]   ing_desc_data,
  output logic          ing_free_valid,
  input  logic          ing_free_ready,
  output logic [11:0]   ing_free_ptr,

  output logic          egr_cmd_valid,
  output logic [35:0]   egr_cmd_data,
  input  logic [7:0]    egr_credit,

  input  logic          ret_valid,
  output logic          ret_ready,
  input  logic [11:0]   ret_ptr,

  input  logic          ring_in_valid,
  input  logic [55:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [55:0]   ring_out_data,
  input  logic [5:0]    ring_node_id,

  input  logic [1023:0] pt_in_data,
  input  logic [63:0]   pt_in_side,
  output logic [1023:0] pt_out_data,
  output logic [63:0]   pt_out_side,

  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          scan_en,
  input  logic          scan_mode
);

  // resets and slot phase
  logic rst;
  logic ring_rst;
  logic ring_rst_core;
  logic ring_node_clk;
  logic phase_b;

  qm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  qm_clock_mux u_clock_mux (
    .ring_clk  (ring_clk),
    .clk       (clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_node_clk)
  );

  qm_reset_sync u_ring_reset_sync (
    .clk   (ring_node_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  qm_reset_sync u_ring_reset_core (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_core)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_b <= 1'b0;
    end else begin
      phase_b <= ~phase_b;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // pass-through
  qm_pass u_pass (
    .clk         (clk),
    .scan_en     (scan_en),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side)
  );

  // register ring and control registers
  logic        csr_req;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic        csr_error;
  logic [31:0] csr_rdata;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [15:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_error;
  logic [31:0] cfg_rsp_data;
  logic        traffic_enable;
  logic [7:0][7:0] credit_count;
  logic        credit_overflow_pulse;
  logic        inject_armed;
  logic [3:0]  inject_macro;
  logic [63:0] inject_mask;
  logic        inject_used;
  logic        inject_used_free;
  logic        inject_used_flow;
  logic        inject_used_link;
  logic        inject_used_serve;

  qm_ring_node u_ring_node (
    .clk            (ring_node_clk),
    .rst            (ring_rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_error      (csr_error),
    .csr_rdata      (csr_rdata)
  );

  // error reporting
  logic        ecc_single_pulse;
  logic        ecc_double_pulse;
  logic [10:0] ecc_double_flow;
  logic [7:0]  ecc_double_wheel;
  logic [3:0]  ecc_double_macro;
  logic        ecc_single_free;
  logic        ecc_single_flow;
  logic        ecc_single_link;
  logic        ecc_single_serve;
  logic        ecc_double_dequeue;
  logic [10:0] ecc_flow_dequeue;
  logic [7:0]  ecc_wheel_dequeue;
  logic [3:0]  ecc_macro_dequeue;
  logic        ecc_double_enqueue;
  logic [10:0] ecc_flow_enqueue;
  logic [3:0]  ecc_macro_enqueue;
  logic        ecc_double_serve;
  logic [7:0]  ecc_wheel_serve;
  logic [3:0]  ecc_macro_serve;
  logic        lost_pointer_pulse;
  logic [3:0]  lost_pointer_macro;
  logic        desc_drop_pulse;
  logic        init_active;
  logic [10:0] init_index;
  logic        init_done;
  logic        fill_done;

  qm_csr #(
    .FLOWS (FLOWS)
  ) u_csr (
    .clk                   (clk),
    .rst                   (rst),
    .ring_rst              (ring_rst_core),
    .init_done             (init_done),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_error             (csr_error),
    .csr_rdata             (csr_rdata),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_write         (cfg_req_write),
    .cfg_req_addr          (cfg_req_addr),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_rsp_data          (cfg_rsp_data),
    .traffic_enable        (traffic_enable),
    .credit_count          (credit_count),
    .ecc_single_pulse      (ecc_single_pulse),
    .ecc_double_pulse      (ecc_double_pulse),
    .ecc_double_flow       (ecc_double_flow),
    .ecc_double_wheel      (ecc_double_wheel),
    .ecc_double_macro      (ecc_double_macro),
    .lost_pointer_pulse    (lost_pointer_pulse),
    .lost_pointer_macro    (lost_pointer_macro),
    .desc_drop_pulse       (desc_drop_pulse),
    .credit_overflow_pulse (credit_overflow_pulse),
    .inject_armed          (inject_armed),
    .inject_macro          (inject_macro),
    .inject_mask           (inject_mask),
    .inject_used           (inject_used)
  );

  assign inject_used = inject_used_free | inject_used_flow | inject_used_link | inject_used_serve;

  // The units report at most a few errors per cycle. Singles are merged into
  // one pulse, and of several doubles in one cycle the dequeue side is kept.
  assign ecc_single_pulse = ecc_single_free | ecc_single_flow | ecc_single_link | ecc_single_serve;
  assign ecc_double_pulse = ecc_double_dequeue | ecc_double_enqueue | ecc_double_serve;

  always_comb begin
    ecc_double_flow = ecc_flow_enqueue;
    ecc_double_wheel = ecc_wheel_serve;
    ecc_double_macro = ecc_macro_enqueue;
    if (ecc_double_serve) begin
      ecc_double_flow = '0;
      ecc_double_macro = ecc_macro_serve;
    end
    if (ecc_double_dequeue) begin
      ecc_double_flow = ecc_flow_dequeue;
      ecc_double_wheel = ecc_wheel_dequeue;
      ecc_double_macro = ecc_macro_dequeue;
    end
  end

  // init sequencer
  qm_init u_init (
    .clk         (clk),
    .rst         (rst),
    .fill_done   (fill_done),
    .init_active (init_active),
    .init_index  (init_index),
    .init_done   (init_done)
  );

  // ingress and free pointers
  logic        enq_valid;
  logic        enq_ready;
  logic [10:0] enq_flow;
  logic [11:0] enq_cell;
  logic        enq_last;
  logic        free_valid;
  logic        free_ready;
  logic [11:0] free_ptr;
  logic        drop_valid;
  logic        drop_ready;
  logic [11:0] drop_ptr;
  logic        fl_req_valid;
  logic        fl_req_write;
  logic [11:0] fl_req_ptr;
  logic [11:0] fl_req_next;
  logic        fl_req_ready;
  logic        fl_rsp_valid;
  logic [11:0] fl_rsp_next;
  logic        fl_rsp_double;

  qm_ingress #(
    .FLOWS (FLOWS)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .init_done       (init_done),
    .traffic_enable  (traffic_enable),
    .ing_desc_valid  (ing_desc_valid),
    .ing_desc_ready  (ing_desc_ready),
    .ing_desc_data   (ing_desc_data),
    .ing_free_valid  (ing_free_valid),
    .ing_free_ready  (ing_free_ready),
    .ing_free_ptr    (ing_free_ptr),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_flow        (enq_flow),
    .enq_cell        (enq_cell),
    .enq_last        (enq_last),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_ptr        (free_ptr),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_ptr        (drop_ptr),
    .desc_drop_pulse (desc_drop_pulse)
  );

  qm_free u_free (
    .clk                (clk),
    .rst                (rst),
    .phase_b            (phase_b),
    .init_active        (init_active),
    .init_done          (init_done),
    .traffic_enable     (traffic_enable),
    .fill_done          (fill_done),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_ptr           (free_ptr),
    .drop_valid         (drop_valid),
    .drop_ready         (drop_ready),
    .drop_ptr           (drop_ptr),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_ptr            (ret_ptr),
    .fl_req_valid       (fl_req_valid),
    .fl_req_write       (fl_req_write),
    .fl_req_ptr         (fl_req_ptr),
    .fl_req_next        (fl_req_next),
    .fl_req_ready       (fl_req_ready),
    .fl_rsp_valid       (fl_rsp_valid),
    .fl_rsp_next        (fl_rsp_next),
    .fl_rsp_double      (fl_rsp_double),
    .ecc_single_pulse   (ecc_single_free),
    .lost_pointer_pulse (lost_pointer_pulse),
    .lost_pointer_macro (lost_pointer_macro),
    .inject_armed       (inject_armed),
    .inject_macro       (inject_macro),
    .inject_mask        (inject_mask),
    .inject_used        (inject_used_free)
  );

  // flow state
  logic        fs_room;
  logic        dq_rd_valid;
  logic [10:0] dq_rd_flow;
  logic        eq_rd_valid;
  logic [10:0] eq_rd_flow;
  logic [56:0] fs_rd_data;
  logic        fs_rd_double;
  logic [3:0]  fs_rd_macro;
  logic        lv_rd_valid;
  logic [10:0] lv_rd_flow;
  logic        lv_rd_grant;
  logic [56:0] lv_rd_data;
  logic        lv_rd_double;
  logic [3:0]  lv_rd_macro;
  logic [10:0] dq_ld_flow;
  logic        dq_ld_hit;
  logic [56:0] dq_ld_data;
  logic [10:0] eq_ld_flow;
  logic        eq_ld_hit;
  logic [56:0] eq_ld_data;
  logic        dq_wr_valid;
  logic [10:0] dq_wr_flow;
  logic [56:0] dq_wr_data;
  logic        eq_wr_valid;
  logic [10:0] eq_wr_flow;
  logic [56:0] eq_wr_data;

  qm_flow_store #(
    .FLOWS (FLOWS)
  ) u_flow_store (
    .clk              (clk),
    .rst              (rst),
    .init_active      (init_active),
    .init_index       (init_index),
    .room             (fs_room),
    .dq_rd_valid      (dq_rd_valid),
    .dq_rd_flow       (dq_rd_flow),
    .eq_rd_valid      (eq_rd_valid),
    .eq_rd_flow       (eq_rd_flow),
    .rd_data          (fs_rd_data),
    .rd_double        (fs_rd_double),
    .rd_macro         (fs_rd_macro),
    .lv_valid         (lv_rd_valid),
    .lv_flow          (lv_rd_flow),
    .lv_grant         (lv_rd_grant),
    .lv_data          (lv_rd_data),
    .lv_double        (lv_rd_double),
    .lv_macro         (lv_rd_macro),
    .dq_ld_flow       (dq_ld_flow),
    .dq_ld_hit        (dq_ld_hit),
    .dq_ld_data       (dq_ld_data),
    .eq_ld_flow       (eq_ld_flow),
    .eq_ld_hit        (eq_ld_hit),
    .eq_ld_data       (eq_ld_data),
    .dq_wr_valid      (dq_wr_valid),
    .dq_wr_flow       (dq_wr_flow),
    .dq_wr_data       (dq_wr_data),
    .eq_wr_valid      (eq_wr_valid),
    .eq_wr_flow       (eq_wr_flow),
    .eq_wr_data       (eq_wr_data),
    .ecc_single_pulse (ecc_single_flow),
    .inject_armed     (inject_armed),
    .inject_macro     (inject_macro),
    .inject_mask      (inject_mask),
    .inject_used      (inject_used_flow)
  );

  // cell links
  logic        lk_rd_valid;
  logic [11:0] lk_rd_ptr;
  logic [11:0] lk_rd_next;
  logic        lk_rd_last;
  logic [10:0] lk_rd_owner;
  logic        lk_rd_double;
  logic        lk_wr_valid;
  logic [11:0] lk_wr_ptr;
  logic [11:0] lk_wr_next;
  logic        lk_wr_last;
  logic [10:0] lk_wr_owner;

  qm_link_store u_link_store (
    .clk              (clk),
    .rst              (rst),
    .init_active      (init_active),
    .init_index       (init_index),
    .rd_valid         (lk_rd_valid),
    .rd_ptr           (lk_rd_ptr),
    .rd_next          (lk_rd_next),
    .rd_last          (lk_rd_last),
    .rd_owner         (lk_rd_owner),
    .rd_double        (lk_rd_double),
    .wr_valid         (lk_wr_valid),
    .wr_ptr           (lk_wr_ptr),
    .wr_next          (lk_wr_next),
    .wr_last          (lk_wr_last),
    .wr_owner         (lk_wr_owner),
    .fl_req_valid     (fl_req_valid),
    .fl_req_write     (fl_req_write),
    .fl_req_ptr       (fl_req_ptr),
    .fl_req_next      (fl_req_next),
    .fl_req_ready     (fl_req_ready),
    .fl_rsp_valid     (fl_rsp_valid),
    .fl_rsp_next      (fl_rsp_next),
    .fl_rsp_double    (fl_rsp_double),
    .ecc_single_pulse (ecc_single_link),
    .inject_armed     (inject_armed),
    .inject_macro     (inject_macro),
    .inject_mask      (inject_mask),
    .inject_used      (inject_used_link)
  );

  // egress credits enter through a plain register
  logic [7:0] egr_credit_in;

  always_ff @(posedge clk) begin
    egr_credit_in <= egr_credit;
  end

  // serve engine and its two flow-state pipelines
  logic        dq_valid;
  logic [7:0]  dq_wheel_early;
  logic [10:0] dq_flow;
  logic [7:0]  dq_wheel;
  logic [2:0]  dq_port;
  logic        dq_resume_valid;
  logic [10:0] dq_resume;
  logic        dq_error;
  logic        dq_new_ring;
  logic        dq_void;
  logic        dq_restart;
  logic        di_splice;
  logic        dm_dissolve;
  logic [10:0] dq_query_flow;
  logic        dq_query_backlogged;
  logic [10:0] dq_check_flow;
  logic        dq_check_backlogged;
  logic [7:0]  dq_pend_wheel;
  logic        dq_pend_valid;
  logic [10:0] dq_pend_head;
  logic        dm_valid;
  logic [10:0] dm_flow;
  logic        dm_served;
  logic        dm_emptied;
  logic        dm_idle;
  logic        dm_failed;
  logic [10:0] dm_next;
  logic        dm_resume_valid;
  logic [10:0] dm_resume;
  logic        dm_splice;
  logic        dm_leave;
  logic [10:0] dm_leave_flow;
  logic        dm_m_valid;
  logic [56:0] dm_m_data;
  logic        em_m_valid;
  logic [56:0] em_m_data;
  logic        fw_req_valid;
  logic        fw_req_write;
  logic [10:0] fw_req_flow;
  logic [7:0]  fw_req_wheel;
  logic        fw_req_ready;
  logic        fw_rsp_valid;
  logic        fw_rsp_error;
  logic [7:0]  fw_rsp_wheel;
  logic [10:0] eq_linked_flow;
  logic        eq_linked;
  logic [7:0]  eq_pend_wheel;
  logic        eq_pend_valid;
  logic [10:0] eq_pend_head;
  logic        em_valid;
  logic [10:0] em_flow;
  logic [7:0]  em_wheel;
  logic        em_join;
  logic        em_join_linked;

  qm_serve #(
    .FLOWS (FLOWS)
  ) u_serve (
    .clk                   (clk),
    .rst                   (rst),
    .phase_b               (phase_b),
    .init_active           (init_active),
    .init_index            (init_index),
    .traffic_enable        (traffic_enable),
    .egr_credit            (egr_credit_in),
    .credit_count          (credit_count),
    .credit_overflow_pulse (credit_overflow_pulse),
    .cfg_req_valid         (cfg_req_valid),
    .cfg_req_write         (cfg_req_write),
    .cfg_req_addr          (cfg_req_addr),
    .cfg_req_wdata         (cfg_req_wdata),
    .cfg_rsp_valid         (cfg_rsp_valid),
    .cfg_rsp_error         (cfg_rsp_error),
    .cfg_rsp_data          (cfg_rsp_data),
    .fw_req_valid          (fw_req_valid),
    .fw_req_write          (fw_req_write),
    .fw_req_flow           (fw_req_flow),
    .fw_req_wheel          (fw_req_wheel),
    .fw_req_ready          (fw_req_ready),
    .fw_rsp_valid          (fw_rsp_valid),
    .fw_rsp_error          (fw_rsp_error),
    .fw_rsp_wheel          (fw_rsp_wheel),
    .fs_room               (fs_room),
    .dq_wheel_early        (dq_wheel_early),
    .dq_valid              (dq_valid),
    .dq_flow               (dq_flow),
    .dq_new_ring           (dq_new_ring),
    .dq_restart            (dq_restart),
    .dq_wheel              (dq_wheel),
    .dq_port               (dq_port),
    .dq_resume_valid       (dq_resume_valid),
    .dq_resume             (dq_resume),
    .dq_error              (dq_error),
    .dq_void               (dq_void),
    .di_splice             (di_splice),
    .dq_query_flow         (dq_query_flow),
    .dq_query_backlogged   (dq_query_backlogged),
    .dq_check_flow         (dq_check_flow),
    .dq_check_backlogged   (dq_check_backlogged),
    .dm_dissolve           (dm_dissolve),
    .dq_pend_wheel         (dq_pend_wheel),
    .dq_pend_valid         (dq_pend_valid),
    .dq_pend_head          (dq_pend_head),
    .dm_valid              (dm_valid),
    .dm_flow               (dm_flow),
    .dm_served             (dm_served),
    .dm_emptied            (dm_emptied),
    .dm_idle               (dm_idle),
    .dm_failed             (dm_failed),
    .dm_next               (dm_next),
    .dm_resume_valid       (dm_resume_valid),
    .dm_resume             (dm_resume),
    .dm_splice             (dm_splice),
    .dm_leave              (dm_leave),
    .dm_leave_flow         (dm_leave_flow),
    .eq_linked_flow        (eq_linked_flow),
    .eq_linked             (eq_linked),
    .eq_pend_wheel         (eq_pend_wheel),
    .eq_pend_valid         (eq_pend_valid),
    .eq_pend_head          (eq_pend_head),
    .em_valid              (em_valid),
    .em_flow               (em_flow),
    .em_wheel              (em_wheel),
    .em_join               (em_join),
    .em_join_linked        (em_join_linked),
    .ecc_single_pulse      (ecc_single_serve),
    .ecc_double_pulse      (ecc_double_serve),
    .ecc_double_wheel      (ecc_wheel_serve),
    .ecc_double_macro      (ecc_macro_serve),
    .inject_armed          (inject_armed),
    .inject_macro          (inject_macro),
    .inject_mask           (inject_mask),
    .inject_used           (inject_used_serve)
  );

  qm_dequeue u_dequeue (
    .clk                 (clk),
    .rst                 (rst),
    .dq_wheel_early      (dq_wheel_early),
    .dq_valid            (dq_valid),
    .dq_flow             (dq_flow),
    .dq_new_ring         (dq_new_ring),
    .dq_restart          (dq_restart),
    .dq_wheel            (dq_wheel),
    .dq_port             (dq_port),
    .dq_resume_valid     (dq_resume_valid),
    .dq_resume           (dq_resume),
    .dq_error            (dq_error),
    .dq_void             (dq_void),
    .di_splice           (di_splice),
    .rd_valid            (dq_rd_valid),
    .rd_flow             (dq_rd_flow),
    .rd_data             (fs_rd_data),
    .rd_double           (fs_rd_double),
    .rd_macro            (fs_rd_macro),
    .lv_valid            (lv_rd_valid),
    .lv_flow             (lv_rd_flow),
    .lv_grant            (lv_rd_grant),
    .lv_data             (lv_rd_data),
    .lv_double           (lv_rd_double),
    .lv_macro            (lv_rd_macro),
    .ld_flow             (dq_ld_flow),
    .ld_hit              (dq_ld_hit),
    .ld_data             (dq_ld_data),
    .wr_valid            (dq_wr_valid),
    .wr_flow             (dq_wr_flow),
    .wr_data             (dq_wr_data),
    .other_valid         (em_m_valid),
    .other_flow_ahead    (eq_wr_flow),
    .other_data          (em_m_data),
    .m_valid             (dm_m_valid),
    .m_data              (dm_m_data),
    .lk_rd_valid         (lk_rd_valid),
    .lk_rd_ptr           (lk_rd_ptr),
    .lk_rd_next          (lk_rd_next),
    .lk_rd_last          (lk_rd_last),
    .lk_rd_owner         (lk_rd_owner),
    .lk_rd_double        (lk_rd_double),
    .query_flow          (dq_query_flow),
    .query_backlogged    (dq_query_backlogged),
    .check_flow          (dq_check_flow),
    .check_backlogged    (dq_check_backlogged),
    .dm_dissolve         (dm_dissolve),
    .pend_wheel          (dq_pend_wheel),
    .pend_valid          (dq_pend_valid),
    .pend_head           (dq_pend_head),
    .dm_valid            (dm_valid),
    .dm_flow             (dm_flow),
    .dm_served           (dm_served),
    .dm_emptied          (dm_emptied),
    .dm_idle             (dm_idle),
    .dm_failed           (dm_failed),
    .dm_next             (dm_next),
    .dm_resume_valid     (dm_resume_valid),
    .dm_resume           (dm_resume),
    .dm_splice           (dm_splice),
    .dm_leave            (dm_leave),
    .dm_leave_flow       (dm_leave_flow),
    .egr_cmd_valid       (egr_cmd_valid),
    .egr_cmd_data        (egr_cmd_data),
    .ecc_double_pulse    (ecc_double_dequeue),
    .ecc_double_flow     (ecc_flow_dequeue),
    .ecc_double_wheel    (ecc_wheel_dequeue),
    .ecc_double_macro    (ecc_macro_dequeue)
  );

  qm_enqueue u_enqueue (
    .clk              (clk),
    .rst              (rst),
    .phase_b          (phase_b),
    .room             (fs_room),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_flow         (enq_flow),
    .enq_cell         (enq_cell),
    .enq_last         (enq_last),
    .fw_req_valid     (fw_req_valid),
    .fw_req_write     (fw_req_write),
    .fw_req_flow      (fw_req_flow),
    .fw_req_wheel     (fw_req_wheel),
    .fw_req_ready     (fw_req_ready),
    .fw_rsp_valid     (fw_rsp_valid),
    .fw_rsp_error     (fw_rsp_error),
    .fw_rsp_wheel     (fw_rsp_wheel),
    .rd_valid         (eq_rd_valid),
    .rd_flow          (eq_rd_flow),
    .rd_data          (fs_rd_data),
    .rd_double        (fs_rd_double),
    .rd_macro         (fs_rd_macro),
    .ld_flow          (eq_ld_flow),
    .ld_hit           (eq_ld_hit),
    .ld_data          (eq_ld_data),
    .wr_valid         (eq_wr_valid),
    .wr_flow          (eq_wr_flow),
    .wr_data          (eq_wr_data),
    .other_valid      (dm_m_valid),
    .other_flow_ahead (dq_wr_flow),
    .other_data       (dm_m_data),
    .m_valid          (em_m_valid),
    .m_data           (em_m_data),
    .lk_wr_valid      (lk_wr_valid),
    .lk_wr_ptr        (lk_wr_ptr),
    .lk_wr_next       (lk_wr_next),
    .lk_wr_last       (lk_wr_last),
    .lk_wr_owner      (lk_wr_owner),
    .linked_flow      (eq_linked_flow),
    .linked           (eq_linked),
    .pend_wheel       (eq_pend_wheel),
    .pend_valid       (eq_pend_valid),
    .pend_head        (eq_pend_head),
    .em_valid         (em_valid),
    .em_flow          (em_flow),
    .em_wheel         (em_wheel),
    .em_join          (em_join),
    .em_join_linked   (em_join_linked),
    .ecc_double_pulse (ecc_double_enqueue),
    .ecc_double_flow  (ecc_flow_enqueue),
    .ecc_double_macro (ecc_macro_enqueue)
  );

endmodule
