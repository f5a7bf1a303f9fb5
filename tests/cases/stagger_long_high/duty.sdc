# Scan clock high for 15 ns of its 20 ns period

create_clock -name scan_clk -period 20.0 -waveform {0.0 15.0} [get_ports scan_clk]
