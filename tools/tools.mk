# tools of this site; the rest of the project names only the variables below

FLOW_THREADS ?= 8
export FLOW_THREADS

# synthesis
SYNTHESIS = TMPDIR=/tmp gatesyn tools/synth.tcl
SYNTHESIS_LOG_ERRORS = 'Error:|SDC-002'
# the count by unit keeps the modules, where the flat names of the exceptions match nothing
SYNTHESIS_UNITS_LOG_ERRORS = 'Error:'

# layout
LAYOUT = TMPDIR=/tmp laypnr -no_init -no_splash -exit
LAYOUT_HOOKS = tools/hooks
LAYOUT_LOG_ERRORS = '^Error|\[ERROR|STA-0(138|349|351|353|354|361|363|366|471|472|473)'

# equivalence; the paired form compares a layout netlist with a synthesized one register by register
EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_PAIRED = tools/equiv_paired.sh

# pictures of a layout
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# the GDS merge
STREAM = klayout -zz

# simulation
SIMULATE = tools/simulate.sh
SDF_ANNOTATION = tools/sdf_annotation.sh
TIMING_CHECKS = tools/timing_checks.sh
# cells at zero delay; or delays from an SDF (min or max, scope, file) with the timing checks
# written to the report file given fourth, or without timing checks when none is given
SIMULATE_ZERO_DELAY = +nospecify
simulate_sdf = -sdf $(1):$(2)=$(3) $(if $(4),-tchk_report $(4),+notimingchecks)
