# ============================================================================
# tools.mk: the tools behind each step
# ============================================================================

# synthesis: gatesyn, driven by its own Tcl script
SYNTH_TOOL   := gatesyn
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl

# floorplan, power grid, scan, placement and later steps: laypnr, on OpenROAD's Tcl
LAYOUT_TOOL  := laypnr
LAYOUT_RUN    = $(LAYOUT_TOOL) -exit

# pictures: OpenROAD, which reads DEF
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -exit

# GDS merge: KLayout's Python module
GDS_RUN       = $(PYTHON_EXE)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# laypnr's tree builder trades skew for slack unless bounded; the bound (ps)
# keeps port registers near the mean arrival
export LAYOUT_CTS_ARGS := -max_skew 30
