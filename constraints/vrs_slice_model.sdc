# CORE CLOCK
# The timing models of the slice are written against this clock alone. The top
# applies its own port drivers, loads, uncertainty and derates to every arc of
# the model, so none of them is repeated here.
create_clock -name clk -period 1250 [get_ports clk]    ;# ps and fF throughout, as the libraries use
