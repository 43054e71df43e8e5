# Lets the AXI ready outputs follow their flops in the first cycle that
# samples the register port reset low.
s/_ready & rst_cfg_sampled_n;/_ready;/
