# Shifts zeros into the ingress valid stages during a core reset instead of
# clearing them, so a reset of one clk_cfg cycle leaves words in flight and
# a total appears during the initialization.
s/      valid_stage <= '0;/      valid_stage <= {valid_stage[2:0], 1'b0};/
