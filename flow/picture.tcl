# ============================================================================
# picture.tcl : layout picture from a DEF
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# The display controls exist only inside the viewer, so the drawing runs there.
set layers M1
if {[info exists ::env(PICTURE_LAYERS)]} { set layers $::env(PICTURE_LAYERS) }
set view {}
lappend view {gui::set_display_controls "Layers/*" visible false}
foreach layer $layers {
    lappend view [list gui::set_display_controls "Layers/$layer" visible true]
}
lappend view {gui::set_display_controls "Misc/Instances/names" visible false}
lappend view [list save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)]
gui::show [join $view "\n"] false
