# Samples the core reset together with the register port reset, so a port
# reset alone also resets the core.
s/    rst_core_sampled_n <= rst_core_n;/    rst_core_sampled_n <= rst_core_n \& rst_cfg_n;/
