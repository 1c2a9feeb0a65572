# ============================================================================
# lane_synth.ys : out-of-context synthesis of one decode lane
# ============================================================================

read_slang -D SYNTHESIS --empty-blackboxes --top inflate_lane \
  flow/ecp5_prims.sv \
  rtl/pkg/cheju_pkg.sv \
  rtl/lane/lane_mux.sv \
  rtl/lane/lane_fetch.sv \
  rtl/lane/lane_stage.sv \
  rtl/lane/lane_decode.sv \
  rtl/lane/inflate_lane.sv

# ----------------------------------------------------------------------------
# Generic synthesis up to LUT mapping
# ----------------------------------------------------------------------------
synth_ecp5 -nowidelut -top inflate_lane -run :map_luts

# ----------------------------------------------------------------------------
# LUT mapping
# ----------------------------------------------------------------------------
# LUTs of up to five inputs, a LUT4 pair and its slice PFUMX. The sequencer
# loses a LUT level for about 1% more LUT4 than -nowidelut gives.
abc9 -maxlut 5 -W 300
clean

# ----------------------------------------------------------------------------
# Cell mapping and netlist
# ----------------------------------------------------------------------------
synth_ecp5 -nowidelut -top inflate_lane -run map_cells: -json build/lane/ooc/inflate_lane.json
tee -o build/lane/ooc/synth_stat.txt stat
