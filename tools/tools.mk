# synthesis
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTHESIS_SCRIPT)

# placement and routing, which reads OpenROAD scripts
LAYOUT = laypnr -exit

# equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

# simulation in four states, of the RTL and of netlists with the kit's cell models
export SIMULATE = tools/simulate.sh
