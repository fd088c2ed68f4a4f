/^ *\.A(\\u_core\.u_accumulator\.command_we ),$/{
N
s/\.A(\\u_core\.u_accumulator\.command_we ),\n\( *\)\.B_N(\\u_core\.u_accumulator\.command_en )$/.A(\\u_core.u_accumulator.command_en ),\n\1.B_N(\\u_core.u_accumulator.command_we )/
}
