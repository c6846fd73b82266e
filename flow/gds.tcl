source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
set level_dir $build/$design

# The SRAMs ship no layout and stay empty cells, which sign-off takes as black boxes.
set lefs [concat [list $tech_lef] [cell_lefs $vt_list] [lmap master $macros { macro_lef $master }] \
    [lmap block $blocks { format %s/%s/abstract/%s.lef $build $block $block }]]
set layouts [concat [cell_gds $vt_list] [lmap block $blocks { format %s/%s/8_final.gds $build $block }]]
set empty [join $macros |]

exec klayout -zz -r flow/gds.py \
    -rd design=$design \
    -rd def_file=$level_dir/8_final.def \
    -rd lyt=$platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join $lefs] \
    -rd gds_files=[join $layouts] \
    -rd allow_empty=$empty \
    -rd out=$level_dir/8_final.gds >@ stdout 2>@ stderr
