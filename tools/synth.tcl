# -----------------------------------------------------------------------------
# synth.tcl   Synthesis of kohala_lzd at the slow corner
# -----------------------------------------------------------------------------

# Words: output folder, library folder, SDC, LANES, threads, then the sources.
lassign $argv out_dir lib_dir sdc_file lanes threads
set sources [lrange $argv 5 end]

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# LVT is read first, so it sets the units (ps, fF) and gives the flops. RVT
# takes the slack paths and SLVT the tightest. The macro comes last because
# its own units are ns and pF.
foreach vt {LVT RVT SLVT} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz \
                       $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz \
                       $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz \
                       $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz \
                       $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# =============================================================================
# Cells
# =============================================================================

# Fractional drive sizes, barred as in the platform settings.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops are swapped in after the floorplan. DFFHQx4 and DFFLQx4 have no
# scan twin, and latches have no place in the design.
set_dont_use {SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Clock gates come only from the wrappers.
set_dont_use {ICG*}

# Flops stay LVT, for clock-to-output and hold alike.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# =============================================================================
# Design
# =============================================================================

read_rtl -top kohala_lzd -parameter LANES=$lanes $sources

# Registers keep their names, values and polarity, so that the equivalence
# and RTL checks pair them. Registers equal to others are joined and constant
# ones go, which the equivalence check proves. Read data bits 31:15 of the
# register port always read 0, and keep their flops all the same, so that
# every reg_rdata output stays driven by a register.
set_register_policy -also [file join [file dirname [info script]] kept_registers.txt] keep
set_design_rules -same_polarity

# Units stay apart as modules, for counts by unit. Logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates, clock muxes and synchronizers keep their cells and shape.
foreach wrapper {lzd_clock_gate lzd_clock_mux lzd_reset_sync lzd_sync} {
    set instances [get_cells -hierarchical -filter "is_hierarchical == true && ref_name == $wrapper"]
    if {[llength $instances] == 0} {
        error "no instance of $wrapper"
    }
    set_dont_touch $instances
}

# =============================================================================
# Synthesis
# =============================================================================

# Maximum effort also builds at high and medium effort and keeps the best
# netlist, after a longer search on the sized cells. It takes about three
# times as long as high effort, for less area at the outline that the drop-in
# holds. Rewrites that the equivalence check cannot prove from the stage hints
# alone are left out, so the check ends with a proof.
synthesize -effort max -provable -stages $out_dir/stages

write_netlist -flat -paths $out_dir/kohala_lzd.v

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_cell_usage -flat         > $out_dir/cells_flat.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_self_check               > $out_dir/self_check.txt
