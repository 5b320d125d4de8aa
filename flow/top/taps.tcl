source flow/top/setup.tcl
open_stage pins

# Rows come within a micron of the banks' pin edges, where the hold buffers go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 0.54

# The taps in the rows kept free, for hold buffers or out of the way, are the only members
# of those fences, which keeps every other cell out of them until the fences are removed.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [odb::dbGroup_create $region [$region getName]]
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            $group addInst $inst
        }
    }
}
save_stage taps
