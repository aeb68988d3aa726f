# ============================================================================
# tools.mk : synthesis and layout commands
# ============================================================================

# Synthesis reads the variables that the Makefile exports (DESIGN, RTL_FILES,
# SDC, MACRO_LIBS and the rest) and writes LEVEL_DIR/synth.v.
SYNTHESIZE   = gatesyn tools/synth.tcl

# Layout runs one stage script of flow/ and exits with its status. The
# stages take laypnr's own commands from the hooks.
LAYOUT       = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit

# Files whose change redoes every step that they drive
TOOL_FILES   = tools/tools.mk tools/synth.tcl tools/layout_hooks.tcl
TOOL_VERSION = $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | tail -1)

include tools/equivalence.mk
