# Adds a cell of the released netlist to the used spare cells of an ECO
1i\
u_tog_ingress.tog_ready$_DFF_P_
