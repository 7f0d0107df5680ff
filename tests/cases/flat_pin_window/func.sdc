source constraints/pcr_core/func.sdc

# EVENT PORTS
# The chip's pin window of 1.0 to 4.5 ns applied at the core's pins, as if the input pads had no delay
# and no rise-to-fall skew. The core then gains up to 1.2 ns of hold slack that the flat run does not have.
foreach port {0 1} {
  set inputs [get_ports [list ev${port}_valid ev${port}_data*]]
  set_input_delay -clock ev${port}_clk -max 4.5 $inputs
  set_input_delay -clock ev${port}_clk -min 1.0 $inputs
  set_input_delay -clock ev${port}_clk -clock_fall -max 4.5 -add_delay $inputs
  set_input_delay -clock ev${port}_clk -clock_fall -min 1.0 -add_delay $inputs
}
