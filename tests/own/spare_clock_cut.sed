# one spare flop's clock pin disconnected, for the endpoint check's fault case
/^ *sg13g2_sdfrbpq_1 spare_00_sdfrbpq_0 (/,/;/s/\.CLK([^)]*)/.CLK()/
