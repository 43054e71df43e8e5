# The drain output register loads on a stall without a pending read, so
# dr_data and dr_last leave entry 127 while dr_valid is low after a drain
s/assign move_on_stall = read_pending & ~dr_valid;/assign move_on_stall = ~dr_valid;/
