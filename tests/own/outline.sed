s/^DIEAREA ( \([0-9-]*\) \([0-9-]*\) ) ( \([0-9]*\) /DIEAREA ( \1 \2 ) ( 1\3 /
/^ROW ROW_0 /p
/^ROW ROW_0 /s/^ROW ROW_0 \(\S*\) \([0-9]*\) [0-9]* /ROW ROW_stray \1 \2 3000000 /
/^ *- smp_valid + NET/,/;$/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 900000 1548540 )/
