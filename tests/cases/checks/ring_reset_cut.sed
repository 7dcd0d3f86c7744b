/^ DFFASRHQN[^ ]* \\u_ring_reset_sync\.sync_/,/;/s/\.RESETN([^)]*)/.RESETN(1'b1)/
