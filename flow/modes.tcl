# ============================================================
# modes.tcl    Functional and shift modes for timing repair
# ============================================================

# Both modes are timed at ss and ff once the trees stand. In shift one
# test clock drives all three trees, so the paths between clk_pix and the
# PLL clocks, which functional mode leaves to their synchronizers, meet
# hold checks there, and repair has to see them.
#
# The parasitics command runs once the shift scenes exist, because wires
# reach only the scenes that stand when they are estimated or extracted.
# The constraints follow it, so that the port budgets are placed from
# clock arrivals with wires. Each session reads the modes once: a port
# budget read again adds a second reference pin beside the first.
proc read_modes {func_sdc shift_sdc parasitics} {
    set_mode func
    set_mode shift
    foreach {scene tag} {shift_ss SS shift_ff FF} {
        set libraries [lmap library [get_libs "*_${tag}_* fakeram_256x64"] {get_name $library}]
        define_scene $scene -mode shift -liberty $libraries
    }

    uplevel #0 $parasitics

    set_mode func
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]

    set_mode func
}
