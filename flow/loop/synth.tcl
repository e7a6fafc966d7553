# ============================================================================
# synth.tcl
# Yosys synthesis of the pointer loop at SS
# ============================================================================
# Environment: TOP, SOURCES (space separated), NETLIST, DEFINES (optional)

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set work     $::env(WORK)

# Unpacked SS Liberty (LVT)
exec cp $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $work/seq.lib
foreach group {SIMPLE AO OA INVBUF} {
  exec sh -c "zcat $libdir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > $work/[string tolower $group].lib"
}

# Read
read_liberty -lib $work/seq.lib
foreach group {simple ao oa invbuf} {
  read_liberty -lib $work/$group.lib
}
read_liberty -lib $libdir/fakeram7_256x32.lib
read_liberty -lib $libdir/fakeregfile_64x64.lib
read_slang {*}$::env(SOURCES) --top $::env(TOP)
hierarchy -top $::env(TOP)

# Generic synthesis
synth -top $::env(TOP) -flatten
chformal -remove
opt_clean -purge

# Mapping
dfflibmap -liberty $work/seq.lib -dont_use *DFFASRHQN* -dont_use *DFFL*
set constr [open $work/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set abc_libs "-liberty $work/simple.lib -liberty $work/ao.lib -liberty $work/oa.lib -liberty $work/invbuf.lib -liberty $work/seq.lib"
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs -constr $work/abc.constr -D 943 \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
opt_clean -purge

# Reports
tee -o [file rootname $::env(NETLIST)].stat.txt stat -liberty $work/seq.lib -liberty $work/simple.lib -liberty $work/ao.lib -liberty $work/oa.lib -liberty $work/invbuf.lib
write_verilog -noattr $::env(NETLIST)
