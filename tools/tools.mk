# Team tools

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Synthesis of the slice: output folder, SDC, then the sources
SLICE_SYNTH = $(SYNTHESIS) tools/synth/xab_slice.tcl

# Synthesis of the tile with the slices as black boxes
TILE_SYNTH = $(SYNTHESIS) tools/synth/xab_tile.tcl

# The flow's stages and own scripts run in the router, which keeps its own database format
FLOW_TOOL = OPENROAD_EXE=$(ROUTER)
LAYOUT_SCRIPT = $(ROUTER) -exit -no_init -threads 4

# Bound the slice's clock tree, whose builder otherwise spends skew on timing,
# and repair the routed slice on extracted wires
SLICE_FLOW_TOOL = $(FLOW_TOOL) \
	CTS_ARGS="-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_skew 25 -max_slew 50" \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/xab_slice_post_route.tcl

# Repair the routed tile on extracted wires too
TILE_FLOW_TOOL = $(FLOW_TOOL) \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/xab_tile_post_route.tcl

# Equivalence of a layout netlist against the RTL: work folder, netlist, synthesis stages, then the sources
SLICE_EQUIV = tools/equiv/xab_slice.sh

# Equivalence of the final tile against its RTL, with the slices as boxes
TILE_EQUIV = tools/equiv/xab_tile.sh

# Equivalence of the respin's slice, which starts the proof from a reset
SLICE_B0_EQUIV = tools/equiv/xab_slice_b0.sh

# Equivalence of the respin's tile, with the slices as boxes
TILE_B0_EQUIV = tools/equiv/xab_tile_b0.sh

# Build the compact tile's tree with the ingress registers' pin latency made into skew
COMPACT_FLOW_TOOL = $(TILE_FLOW_TOOL) \
	CTS_ARGS="-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -latency_as_skew"

# 1 GHz grade: the same synthesis scripts on the grade's constraints
SLICE_1GHZ_SYNTH = $(SLICE_SYNTH)
TILE_1GHZ_SYNTH = $(TILE_SYNTH)

# 1 GHz grade layout
# The grade's slice keeps the slice's tree bounds, and its hold repairs pad only the misses
SLICE_1GHZ_FLOW_TOOL = $(FLOW_TOOL) \
	CTS_ARGS="-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -sink_clustering_size 24 -sink_clustering_max_diameter 20 -max_skew 25 -max_slew 50" \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/xab_slice_1ghz_post_route.tcl \
	HOLD_REPAIR_TCL=$(CURDIR)/tools/hooks/xab_slice_1ghz_hold.tcl
TILE_1GHZ_FLOW_TOOL = $(FLOW_TOOL) CTS_ARGS="-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}" POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/xab_tile_1ghz_post_route.tcl HOLD_ROUTED_TCL=$(CURDIR)/tools/hooks/xab_tile_1ghz_hold_route.tcl HOLD_TREE_TCL=$(CURDIR)/tools/hooks/xab_tile_1ghz_hold_tree.tcl

# Revision C0: the same synthesis scripts on C0's sources, and the grade's layout hooks, whose
# hold repairs pad only the ends that miss the margin
SLICE_C0_SYNTH = $(SLICE_SYNTH)
TILE_C0_SYNTH = $(TILE_SYNTH)
SLICE_C0_FLOW_TOOL = $(SLICE_1GHZ_FLOW_TOOL)
TILE_C0_FLOW_TOOL = $(TILE_1GHZ_FLOW_TOOL)
