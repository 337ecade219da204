# Bank sequencer of the ECO sources against a copy with one term of cancel stuck (yosys -c)
yosys -import
set source [expr {[info exists ::env(ECO_SRC)] ? $::env(ECO_SRC) : "build/eco/src"}]
set out [expr {[info exists ::env(PROOF_OUT)] ? $::env(PROOF_OUT) : "build/eco/cancel_equiv"}]
set stuck [expr {[info exists ::env(CANCEL_STUCK)] ? $::env(CANCEL_STUCK) : 1}]
if {$stuck ni {0 1}} { error "CANCEL_STUCK must be 0 or 1" }
file mkdir $out

# Mutated copy
# The term is found by its text in the cancel assignment and must occur there exactly once, so that an edited
# line stops the proof instead of proving an unchanged copy.
set term {state_q == STATE_WRITE}
set file [open $source/rtl/fld_bank_sequencer.sv]
set text [read $file]
close $file
set line_start [string first "assign cancel = " $text]
if {$line_start < 0} { error "no cancel assignment in $source/rtl/fld_bank_sequencer.sv" }
set line_end [string first ";" $text $line_start]
set line [string range $text $line_start $line_end]
if {[regexp -all -- "***=$term" $line] != 1} { error "'$term' is not found once in: $line" }
set mutated_line [string map [list $term "1'b$stuck"] $line]
set mutated [string replace $text $line_start $line_end $mutated_line]
if {[regsub {module fld_bank_sequencer \(} $mutated {module fld_bank_sequencer_stuck (} mutated] != 1} {
  error "no module header in $source/rtl/fld_bank_sequencer.sv"
}
set file [open $out/fld_bank_sequencer_stuck.sv w]
puts -nonewline $file $mutated
close $file
log "original: $line"
log "mutated:  $mutated_line"

# Clock gate model
# The kit cell has no model here, so it stands in as the AND of the clock and its enables. The SAT model loads
# every flop in every step, so the proof asks more than the gated design needs, and the gated clocks are
# themselves compared.
set file [open $out/clock_gate_model.v w]
puts $file "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);"
puts $file "  assign GCLK = CLK & (ENA | SE);"
puts $file "endmodule"
close $file

read_verilog $out/clock_gate_model.v
read_slang --top fld_bank_sequencer $source/rtl/fld_clock_gate.sv $source/rtl/fld_bank_sequencer.sv
read_slang --top fld_bank_sequencer_stuck $source/rtl/fld_clock_gate.sv $out/fld_bank_sequencer_stuck.sv
yosys proc
setattr -mod -unset top
flatten
opt_clean
yosys rename fld_bank_sequencer gold
yosys rename fld_bank_sequencer_stuck gate

# Proof
# Every named signal of the two copies is paired (ports, registers, gated clocks and internal nets) except cancel
# itself, which the mutant raises in states where nothing reads it. An unproven pair fails the script.
set blacklist $out/blacklist.txt
set file [open $blacklist w]
puts $file "cancel"
close $file
equiv_make -blacklist $blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
