# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of tce for one kit
# ----------------------------------------------------------------------------

yosys -import

set kit      $::env(KIT)
set out      $::env(OUT)
set threads  [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 8) : 4}]

source flow/kit/$kit.tcl
file mkdir $out

set dont_use_args {}
foreach pattern [concat $dont_use_cells $synth_dont_use_cells] {
    lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Read
# ============================================================================

read_liberty -lib $liberty(slow)
read_liberty -lib $sram_liberty(slow)

set sources [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/kit/$kit/*.sv]]]
read_slang --top tce --ignore-assertions --keep-hierarchy -j $threads {*}$sources
hierarchy -check -top tce

# ============================================================================
# Coarse
# ============================================================================

yosys proc

# Each instance is its own module after reading. A kept unit is mapped on
# its own, and once flattened every cell it holds carries the instance
# path, by which placement finds the unit. The template store stays flat,
# because kept whole its read registers would take its output port names
# (u_store.rd_data_even) in place of read_word_*.
set unit_modules {
    tce_resample_lane
    tce_compare_lane
    tce_align_xbar
    tce_phase_tracker
    tce_addr_gen
    tce_fit_accum
    tce_fit_solver
    tce_cell_score
    tce_async_fifo
    tce_stream_in
    tce_packet_parser
    tce_config_regs
    tce_template_loader
    tce_delay_line
    tce_output_packer
}
setattr -mod -set keep_hierarchy 1 {*}[lmap module $unit_modules { string cat $module {$*} }]
flatten

# Registers that the RTL copies on purpose, in generate blocks named
# g_replica, stay apart: each copy drives the logic of one lane or one
# word, and merging them would give one flop a net across the die.
setattr -set keep 1 c:*g_replica* {t:$dff} {t:$adff} %u %i
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean

# Booth multipliers and 4:2 carry-save trees with a prefix final adder keep
# the products and the lane sums shallow enough for one clk_core stage at
# the slow corner.
booth
alumacc
arith_tree -final prefix
share
opt
memory -nomap
opt_clean

# ============================================================================
# Fine
# ============================================================================

# Carry chains become Kogge-Stone prefix trees. The full adder cells stay
# out, since each one costs about 1.2 ns at the slow corner.
synth -top tce -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# ============================================================================
# Flip-flops
# ============================================================================

# Name each flop after its own bit, so that equivalence and scan find the
# RTL's registers in the netlist.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $liberty(slow) {*}$dont_use_args
opt

# ============================================================================
# Logic
# ============================================================================

setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_driver_cell"
puts $constraints "set_load 5.0"
close $constraints

# Delay target: the clk_core period less uncertainty, about 2 ns for wires
# and placement, clock-to-output and setup, and 5% for ABC's optimistic
# delay model.
set delay_target_ps 9500

# Balance the logic for depth before mapping, and map for delay. ABC
# relaxes every path to the slowest one it sees, so one deep stage in the
# RTL slows the whole netlist.
set abc_script [open $out/abc.script w]
puts $abc_script "strash; &get -n; &fraig -x; &put; scorr; dc2"
puts $abc_script "strash; &get -n; &st; &syn2; &if -g -K 6; &synch2"
puts $abc_script "&dch -f; &nf -p -D $delay_target_ps; &put"
puts $abc_script "buffer -N 16; upsize -D $delay_target_ps; dnsize -D $delay_target_ps; stime -p"
close $abc_script

abc -liberty $liberty(slow) {*}$dont_use_args -constr $out/abc.constr -script $out/abc.script

splitnets
opt_clean -purge

# ============================================================================
# Ties, unit names and pass-through wires
# ============================================================================

hilomap -hicell $tie_high_cell $tie_high_port -locell $tie_low_cell $tie_low_port

# Mapped cells get public names inside their unit, so that flattening puts
# the instance path in front of each. Pass-through buffers come after the
# flattening, because a unit port's wire joins the top net there.
yosys rename -enumerate -pattern _%_ A:keep_hierarchy t:* %i
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

insbuf -buf $buffer_cell $buffer_in_pin $buffer_out_pin
opt_clean -purge

# ============================================================================
# Checks and reports
# ============================================================================

tee -o $out/check.txt check -mapped -assert
tee -o $out/stat.txt stat -liberty $liberty(slow) -liberty $sram_liberty(slow)

proc count_cells {patterns} {
    set selection [lmap pattern $patterns { string cat t:$pattern }]
    set reply [tee -q -s result.string select -count {*}$selection]
    return [lindex $reply 0]
}

set all_cells     [count_cells *]
set sram_cells    [count_cells $sram_cell]
set buffer_cells  [count_cells $buffer_cell_patterns]
set tie_cells     [count_cells $tie_cell_patterns]
set logic_cells   [expr {$all_cells - $sram_cells - $buffer_cells - $tie_cells}]

if {$sram_cells != $sram_count} {
    error "synth: $sram_cells instances of $sram_cell, expected $sram_count"
}

set figures [open $out/cells.txt w]
puts $figures [format "%-14s %8d" synth_cells  [expr {$all_cells - $sram_cells}]]
puts $figures [format "%-14s %8d" logic_cells  $logic_cells]
puts $figures [format "%-14s %8d" buffers      $buffer_cells]
puts $figures [format "%-14s %8d" ties         $tie_cells]
puts $figures [format "%-14s %8d" macros       $sram_cells]
close $figures

# ============================================================================
# Write
# ============================================================================

write_verilog -noattr -noexpr -nohex -nodec $out/tce.v
exec python3 flow/unit_area.py $out/tce.v $liberty(slow) $sram_liberty(slow) > $out/units.txt
