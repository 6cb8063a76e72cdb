# ============================================================================
# synth.tcl  Hierarchical Yosys synthesis of one level
# ============================================================================

yosys -import

set top       $::env(TOP)
set out_dir   $::env(OUT_DIR)
set rtl_files $::env(RTL_FILES)
set blackbox  [expr {[info exists ::env(BLACKBOX)] ? $::env(BLACKBOX) : ""}]
set slow_libs $::env(SLOW_LIBS)
set cell_lib  [lindex $slow_libs 0]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells instantiated in the RTL (clock gates, synchronizer flops) and the
# SRAM macros enter as blackboxes from their slow-corner Liberty.
foreach lib $slow_libs {
    read_liberty -lib $lib
}

set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend defines -D $define
}
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$defines {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Partition as blackbox
# ----------------------------------------------------------------------------

# read_slang gives every instance of a module its own copy. The partition is
# hardened once, so its copies collapse onto one blackbox of its own name.
if {$blackbox ne ""} {
    set copies [lsort -dictionary [tee -q -s result.string select -list-mod "$blackbox\$*"]]
    if {![llength $copies]} {
        error "synth: no instance of $blackbox found under $top"
    }
    yosys rename [lindex $copies 0] $blackbox
    foreach copy $copies {
        chtype -map $copy $blackbox
    }
    foreach copy [lrange $copies 1 end] {
        delete $copy
    }
    blackbox $blackbox
    hierarchy -top $top
}

# ----------------------------------------------------------------------------
# Module names
# ----------------------------------------------------------------------------

# Copies are renamed to their RTL module name with a running number, so that
# the netlist reads like the RTL (agc_track_0 for the first copy).
set count [dict create]
foreach module [lsort -dictionary [tee -q -s result.string select -list-mod "*\$*"]] {
    set base [lindex [split $module "\$"] 0]
    set index [expr {[dict exists $count $base] ? [dict get $count $base] : 0}]
    dict set count $base [expr {$index + 1}]
    yosys rename $module ${base}_$index
    chtype -map $module ${base}_$index
}

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------

synth -top $top -booth -run :fine
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Every flop takes the name of the RTL bit it holds, which the equivalence
# check then matches register by register.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $out_dir/$top.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle

# Delay-driven mapping: repeated SOP balancing and choice-based mapping. The
# default script missed the core period by over a nanosecond on this kit.
# No buffering step is run, so the netlist holds no ABC buffer trees.
set abc_steps {
    &get,-n &st &dch &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &st &syn2 &if,-g,-K,6 &synch2 &nf
    &put topo stime,-c upsize,-c dnsize,-c
}
setundef -zero
abc -script +[join $abc_steps ";"] -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and feedthroughs
# ----------------------------------------------------------------------------

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# A port wired straight to a port (the pass-through) needs a cell between
# them, or the netlist carries an assign that the placer cannot read.
insbuf -buf sg13g2_buf_1 A X
opt_clean

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $out_dir/$top.check.rpt check -mapped
check -assert -mapped
tee -o $out_dir/$top.stat.rpt stat -top $top -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# Cell count without buffers and ties, the figure the partition is sized on
delete t:sg13g2_buf_* t:sg13g2_tie*
tee -o $out_dir/$top.cells.rpt stat -top $top -liberty $cell_lib
