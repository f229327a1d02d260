# CORE AND FABRIC CLOCKS
# The timing models of the top are written against its two clocks alone. The
# chip applies its own port drivers, loads, uncertainty and derates to every
# arc of the model, so none of them is repeated here.
create_clock -name clk -period 1250 [get_ports clk]      ;# ps and fF throughout, as the libraries use
create_clock -name hclk -period 2500 [get_ports hclk]
