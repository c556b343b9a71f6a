# =============================================================================
# mutant_proof.tcl : equivalence proof of one patched RTL copy
# =============================================================================
# tclsh tools/mutant_proof.tcl OUT_DIR PATCH TOP MODE EXPECT SOURCE...
# MODE is eqcheck's mode, or "load_bound" for the bounded engine proof by
# sby. EXPECT is "equal" or "differ". The RTL is copied to OUT_DIR/rtl and
# patched there. For eqcheck both copies are written as references by
# gatesyn ref, and the patched one is lowered to Yosys gate cells, because
# eqcheck reads word-level cells only in the golden design.

lassign $argv out_dir patch_file top mode expect
set sources [lrange $argv 5 end]
set threads [expr {[info exists env(PROOF_THREADS)] ? $env(PROOF_THREADS) : 4}]
set wall    [expr {[info exists env(PROOF_WALL_S)] ? $env(PROOF_WALL_S) : 900}]
set liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
file delete -force $out_dir
file mkdir $out_dir/rtl $out_dir/in
foreach source [glob rtl/*.sv] {
  file copy $source $out_dir/rtl/
}
exec patch -p1 -s -d $out_dir -i [file normalize $patch_file]

set candidate {}
foreach source $sources {
  if {[string match rtl/* $source]} {
    lappend candidate $out_dir/$source
  } else {
    lappend candidate $source
  }
}

# -----------------------------------------------------------------------------
# Bounded engine proof
# -----------------------------------------------------------------------------
# TOP is the pair harness, which drives both engines from one reset and one
# load. The patched engine is renamed so that both can be read at once. One
# task runs for each element width and opcode family, because a fixed
# width and family make the control state a constant of the cycle, and the
# unpatched logic of the two engines then folds together. Undefined bits of
# out-of-range selects are tied to 0 in both engines, as for the eqcheck
# candidate. Depth 40 covers cycles 0 to 39, and the longest operation
# (int64 divide, 36 cycles) loads in cycle 1 and ends with done in cycle 37.
if {$mode eq "load_bound"} {
  set engine [open $out_dir/rtl/vdiv_engine.sv r]
  set text [read $engine]
  close $engine
  set candidate_file [open $out_dir/candidate.sv w]
  puts -nonewline $candidate_file [regsub -line {^module vdiv_engine$} $text {module vdiv_engine_candidate}]
  close $candidate_file

  set read_files {}
  set file_lines {}
  foreach source $sources {
    lappend read_files [file tail $source]
    lappend file_lines [file normalize $source]
  }
  lappend read_files candidate.sv
  lappend file_lines [file normalize $out_dir/candidate.sv]

  # PROOF_TASKS picks some tasks, for a broken patch that needs only one
  set picked [expr {[info exists env(PROOF_TASKS)] ? $env(PROOF_TASKS) : "*"}]
  set tasks {}
  foreach {width width_code} {w8 0 w16 1 w32 2 w64 3} {
    foreach {family family_code} {divide 0 root 1 code67 2 code5 3} {
      foreach pattern $picked {
        if {[string match $pattern ${width}_$family]} {
          lappend tasks ${width}_$family $width_code $family_code
          break
        }
      }
    }
  }

  set sby [open $out_dir/pair.sby w]
  puts $sby "\[tasks\]"
  foreach {task width_code family_code} $tasks {
    puts $sby $task
  }
  puts $sby "\n\[options\]\nmode bmc\ndepth 40\ntimeout $wall\n"
  puts $sby "\[engines\]\nabc bmc3\n"
  puts $sby "\[script\]"
  foreach {task width_code family_code} $tasks {
    puts $sby "$task: read_slang -G WIDTH=$width_code -G FAMILY=$family_code --top $top $read_files"
  }
  puts $sby "prep -flatten -top $top\nsetundef -zero\nopt -fast -full\nopt_merge -share_all\nopt_clean\n"
  puts $sby "\[files\]\n[join $file_lines \n]"
  close $sby

  # One sby call a task, so that each task's time limit starts with it
  cd [file normalize $out_dir]
  set names {}
  foreach {task width_code family_code} $tasks {
    lappend names $task
  }
  set limit [expr {$wall + 30}]
  catch {exec echo [join $names \n] | xargs -P $threads -I TASK timeout $limit sby -f pair.sby TASK > sby.out 2>@1}

  set counts [dict create PASS 0 FAIL 0 OTHER 0]
  foreach {task width_code family_code} $tasks {
    set verdict OTHER
    if {[file exists pair_$task/status]} {
      set status_file [open pair_$task/status r]
      set verdict [lindex [string trim [read $status_file]] 0]
      close $status_file
    }
    if {$verdict ni {PASS FAIL}} {
      set verdict OTHER
    }
    dict incr counts $verdict
    puts [format "%-14s %s" $task $verdict]
  }
  set passed [dict get $counts PASS]
  set failed [dict get $counts FAIL]
  set other  [dict get $counts OTHER]

  if {$expect eq "equal" && $passed == [llength $tasks] / 3} {
    puts "PASS $top [file tail $patch_file]: equal in $passed tasks to depth 40"
    exit 0
  }
  if {$expect eq "differ" && $failed > 0} {
    puts "PASS $top [file tail $patch_file]: difference found in $failed tasks"
    exit 0
  }
  puts "FAIL $top [file tail $patch_file]: $passed passed, $failed failed, $other undecided, expected $expect"
  exit 1
}

# -----------------------------------------------------------------------------
# References
# -----------------------------------------------------------------------------
foreach {side files} [list golden $sources words $candidate] {
  if {[catch {exec gatesyn ref --top $top --lib $liberty --findings $out_dir/in/$side.findings \
                -o $out_dir/in/$side.v {*}$files > $out_dir/$side.log 2>@1}]} {
    puts "FAIL reference $side, see $out_dir/$side.log"
    exit 1
  }
}
file rename $out_dir/in/words.v.boxes $out_dir/in/candidate.v.boxes

# Out-of-range shift bits become x in the gate cells and are tied to 0. The
# golden keeps its x as free values.
set lower "read_verilog -icells $out_dir/in/words.v; hierarchy -top $top; proc; techmap; opt_clean;\
           setundef -zero; write_verilog -noattr -noexpr $out_dir/in/candidate.v"
if {[catch {exec env TMPDIR=/tmp yosys -q -l $out_dir/lower.log -p $lower > /dev/null 2>@1}]} {
  puts "FAIL lowering, see $out_dir/lower.log"
  exit 1
}
file delete $out_dir/in/words.v

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# Registers with no reset may power up differently in the two copies, so the
# claim is made from the end of the reset on.
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/golden.v', 'in/golden.v.boxes'\]"
puts $job "  - \['in/candidate.v', 'in/candidate.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['$liberty'\]"
puts $job "mode: $mode"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 2"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "fine_cells: both"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: equiv.json"
puts $job "log_file: equiv.log"
close $job

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link, so it runs in the real
# folder. Exit 0 is a proof, 1 a difference, anything else no answer.
cd [file normalize $out_dir]
set status [catch {exec eqcheck --config job.yaml > equiv.out 2>@1} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {![string is integer -strict $code]} {
    set code 5
  }
}
set output [open equiv.out r]
set lines [split [string trim [read $output]] "\n"]
close $output
puts [join [lrange $lines end-4 end] "\n"]

if {$expect eq "equal" && $code == 0} {
  puts "PASS $top [file tail $patch_file]: proved equal"
  exit 0
}
if {$expect eq "differ" && $code == 1} {
  puts "PASS $top [file tail $patch_file]: difference found"
  exit 0
}
puts "FAIL $top [file tail $patch_file]: eqcheck exit $code, expected [expr {$expect eq {equal} ? 0 : 1}]"
exit 1
