# Synthesis of hillerod_sdm to ASAP7 cells
yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)

# kit cells and macros as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite $lib
}

# RTL, with the clock wrappers taken from flow/cells
set params {}
foreach param $::env(SYNTH_PARAMS) {
  lappend params -G $param
}
read_slang --top $top --keep-hierarchy -D SYNTHESIS {*}$params {*}$::env(SYNTH_RTL) {*}$::env(SYNTH_CELLS)
setattr -unset init
hierarchy -check -top $top
chformal -remove
delete {t:$print}

# register arrays
# read_slang makes a memory of each unpacked array. They are mapped to
# registers here, before synth's memory passes, with word widening off, so
# that each register keeps its RTL element's name (location[3][5], not bit 29
# of a widened word location[0]).
yosys proc
memory -nowiden
opt_clean

synth -top $top -flatten -noabc

# synchronizer instances, kept out of the scan chains
set synchronizers {}
foreach module $::env(SYNTH_NO_SCAN_MODULES) {
  lappend synchronizers a:module=$module a:module=$module\$*
}
select -set synchronizers {*}$synchronizers
tee -q -o $out/1_synth_no_scan.txt select -list @synchronizers {t:$scopeinfo} %i

# clock gates for the step-enabled groups
# Only registers whose enable is the step itself are gated. Other enables are
# unmapped to muxes first, because clockgate only works on whole modules.
set enables {}
foreach name $::env(SYNTH_GATE_ENABLES) {
  lappend enables w:$name w:*.$name
}
select -set enables {*}$enables
select -set gated @enables {%co1:+[E]} {t:$_*DFF*} %i
dffunmap -ce-only {t:$_*DFF*} @gated %d
clockgate -pos $::env(SYNTH_ICG) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_ICG_MIN_FLOPS)
select -clear

# register names follow their RTL signals
splitnets
yosys rename -wire t:*DFF*

# flops and logic
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints

set liberty {}
foreach lib $::env(SYNTH_LOGIC_LIBS) {
  lappend liberty -liberty $lib
}
setundef -zero
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_PERIOD_PS)

# ties, buffers and clean-up
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
splitnets
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

tee -o $out/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
