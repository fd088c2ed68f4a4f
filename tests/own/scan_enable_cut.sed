/\\u_ahb\.HRESP\$_DFF_PN0_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
