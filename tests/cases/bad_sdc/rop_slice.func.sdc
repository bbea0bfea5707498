# Bad input for the placement check: a port that does not exist and no port budgets
create_clock -name core_clk -period 938 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports in_validity]
