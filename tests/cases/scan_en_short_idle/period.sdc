# Scan clock at 5 ns, so each idle period around the capture pulse lasts 5 ns

create_clock -name scan_clk -period 5.0 [get_ports scan_clk]
