# -----------------------------------------------------------------------------
# registers.txt  new and changed registers of ECO 1
# -----------------------------------------------------------------------------

# Register names as synthesis writes them; a pattern is a regular expression.
# pattern                                        kind
u_sector_ctrl\.period_count\[\d+\]\$.*            new
u_sector_ctrl\.period_carry\[\d+\]\$.*            new
u_sector_ctrl\.period_last\[\d+\]\$.*             new
u_cfg_core\.status_period\[\d+\]\$.*              new

# Address 0x7 joins the status reads, the read multiplexer and the access
# sequence; the identifier changes bits 0 and 1. Bits 24 to 31 of the read
# data read 0 at 0x7 as before.
u_reg_port\.cfg_rdata\[(\d|1\d|2[0-3])\]\$.*      changed
u_reg_port\.access_state\[\d+\]\$.*               changed
u_reg_port\.cfg_ack\$.*                           changed
u_reg_port\.send_pending\$.*                      changed
