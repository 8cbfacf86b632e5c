# synthesis: netlist, stages and reports in build/syn
SYNTHESIZE = gatesyn tools/synth.tcl build/syn $(THREADS)
# another design file into its own folder: $(call SYNTHESIZE_DESIGN,FOLDER,DESIGN_FILE)
SYNTHESIZE_DESIGN = gatesyn tools/synth.tcl $(1) $(THREADS) $(2)

# equivalence of the synthesized netlist with the RTL, passing only on exit 0
EQUIVALENCE = tools/equiv.sh build/syn/xtc.v build/equiv

# place and route: the stage script follows on the command line
PLACE_ROUTE = laypnr -no_splash -threads $(THREADS) -exit

# simulation of RTL or netlists, in four states
SIMULATE = poppy sim
