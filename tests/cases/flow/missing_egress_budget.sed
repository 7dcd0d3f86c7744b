/ports_egress\.sdc/d
