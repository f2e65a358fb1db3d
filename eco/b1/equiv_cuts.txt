# Registers left out of the equivalence of B1 with B0. A cut register's
# value comes from free inputs that both designs share, so that every
# register and output that it feeds is still compared. With a select and its
# values, the register is cut only in the cycle after such a request.

# READ REPLY
# Indices 8 and 9 read 0 with status 2 in B0 and the new values with status
# 0 in B1; every other index answers alike. The ring node's reply registers
# and the ring output take these two as data, and stay compared.
u_regs.reg_rdata                    both      u_regs.request_index_q 8 9
u_regs.reg_status                   both      u_regs.request_index_q 8 9

# NEW IN B1
# The report at both ends of the spine, the counter and the latest error,
# read only by the read mux at indices 8 and 9.
u_ingress.epoch_error_valid         revised
u_ingress.epoch_error_conn          revised
u_ingress.epoch_error_rx_epoch      revised
u_ingress.epoch_error_epoch         revised
u_regs.epoch_error_valid_q          revised
u_regs.epoch_error_conn_q           revised
u_regs.epoch_error_rx_epoch_q       revised
u_regs.epoch_error_epoch_q          revised
u_regs.u_epoch_errors.low_q         revised
u_regs.u_epoch_errors.high_q        revised
u_regs.u_epoch_errors.low_full_q    revised
u_regs.last_seen_q                  revised
u_regs.last_conn_q                  revised
u_regs.last_rx_epoch_q              revised
u_regs.last_epoch_q                 revised
