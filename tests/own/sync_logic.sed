s/ ( u_sync_hclk_active\.stage1\$_DFF_PP0_ D )//
/^    - _28573_ ( _56901_ Y )/s/ + USE SIGNAL$/ ( u_sync_hclk_active.stage1$_DFF_PP0_ D ) + USE SIGNAL/
