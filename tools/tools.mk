# synthesis
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTHESIS_SCRIPT)

# placement and routing, which reads OpenROAD scripts
LAYOUT = laypnr -exit

# equivalence of a layout netlist with the RTL, and with one Liberty view for each of several SRAM masters
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_MASTERS = tools/eqcheck_w1.sh

# simulation in four states, of the RTL and of netlists with the kit's cell models
export SIMULATE = tools/simulate.sh
