/\\u_ahb\.HRESP\$_DFF_PN0_ /,/;$/{
s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
s/\.D([^)]*)/.D(HRESP)/
}
