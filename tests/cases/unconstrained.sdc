# Only the core clock: every port and every other clock domain is left unconstrained.
create_clock -name clk_core -period 10.0 [get_ports clk_core]
