# ============================================================
# hooks.tcl    Router options and steps from the tool include
# ============================================================

# The flow keeps to OpenROAD's commands. What the team's router offers
# beyond them comes from tools/ through the environment: extra options
# by name, and a file of procedures that the flow calls at set points.
# A point whose procedure the file lacks is skipped.
proc tool_args {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Setup slack that a hold repair must keep, where the release asks for
# more than none (flow/config.mk)
proc hold_guard {} {
    set margin [tool_args HOLD_SETUP_MARGIN]
    expr {$margin eq "" ? {} : [list -setup_margin $margin]}
}

# Hold repair with the release's hold cells alone, where it names them
# (flow/config.mk). The other buffers are barred for the call and freed
# again after it, and the cells go back under the setup's dont-use list.
proc repair_hold {args} {
    set cells [tool_args HOLD_CELLS]
    if {$cells eq ""} {
        return [repair_timing -hold {*}$args]
    }
    set buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
    set_dont_use $buffers
    unset_dont_use $cells
    set status [catch {repair_timing -hold {*}$args} result]
    set_dont_use $cells
    unset_dont_use $buffers
    if {$status} {
        error $result
    }
    return $result
}

proc hook {name args} {
    if {![llength [info procs ::$name]]} {
        return ""
    }
    uplevel #0 [list $name {*}$args]
}

if {[tool_args PNR_HOOKS] ne ""} {
    source $::env(PNR_HOOKS)
}
