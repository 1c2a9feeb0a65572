# ============================================================================
# lane_synth.ys : out-of-context synthesis of one decode lane
# ============================================================================

read_slang --top inflate_lane \
  rtl/pkg/cheju_pkg.sv \
  rtl/lane/lane_fetch.sv \
  rtl/lane/lane_stage.sv \
  rtl/lane/lane_decode.sv \
  rtl/lane/inflate_lane.sv

synth_ecp5 -nowidelut -top inflate_lane -json build/lane/ooc/inflate_lane.json
tee -o build/lane/ooc/synth_stat.txt stat
