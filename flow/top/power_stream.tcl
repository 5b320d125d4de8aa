source flow/common/kit.tcl
source flow/common/stage.tcl

# stream
# Release 1.5's top as built, its DEF copied unchanged into this build, with the new
# tile's layout in place of release 1.4's. The tile's abstract is release 1.4's, so the
# top's wires meet the same pins and obstructions.
set bank_masters {fakeregfile_64x64 fakeregfile_128x64}
exec klayout -zz -r flow/common/stream.py \
    -rd top=vsb_top \
    -rd def_file=$build/final.def \
    -rd gds_file=$build/final.gds \
    -rd technology=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [list $platform/lef/asap7_tech_1x_201209.lef \
        {*}[lmap vt $kit_vts { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
        {*}[lmap bank $bank_masters { file join $platform lef $bank.lef }] [file normalize $tile_build/vsb_tile.lef]]] \
    -rd cell_gds=[join [concat [lmap vt $kit_vts { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }] \
        $tile_build/final.gds]] \
    -rd black_boxes=$bank_masters \
    >@ stdout 2>@ stderr
