# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_EFFORT := medium
SYNTH_VTS := L R

# $(call SYNTH_RUN,file list,sdc,platform,out)
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) files $1 sdc $2 platform $3 out $4 \
	threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) vts "$(SYNTH_VTS)"

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl.
PNR := laypnr
PNR_FLAGS := -exit -no_init
# Its hold repair also pads ends that already meet the margin, which made
# 3,950 of the 4,101 ECO buffers of the first full pass. The ECO asks for
# misses only.
PNR_HOLD_ARGS := -hold_missed_only

# SIMULATION
SIM := poppy

# EQUIVALENCE
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600
EQUIV_VTS := L R SL

# $(call EQUIV_RUN,netlist,file list,stages,platform,out)
EQUIV_RUN = tclsh tools/equiv.tcl netlist $1 files $2 stages $3 platform $4 out $5 \
	threads $(EQUIV_THREADS) wall $(EQUIV_WALL_S) vts "$(EQUIV_VTS)" synth $(SYNTH) check eqcheck
