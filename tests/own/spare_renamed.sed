s/\bspare_00_sdfrbpq_0\b/stray_sdfrbpq_0/g
