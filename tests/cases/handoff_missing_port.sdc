# ----------------------------------------------------------------------------
# handoff_missing_port.sdc  Lane constraints naming a port the lane lacks
# ----------------------------------------------------------------------------
# The ingest port returns credits, so in_ready names nothing.

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay  750 -clock core_clk [get_ports in_valid]
set_output_delay 750 -clock core_clk [get_ports in_ready]
