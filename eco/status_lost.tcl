# Netlist patch for STATUS bit 2

# lse_detector: lost = rst_n & ~restart & (state == ACT) & extract_above & extract_full
# Each detector already decodes (rst_n & ~restart & state == ACT) for its
# REPLACED and DROPPED counters, and inverts the two flags' QN outputs.
patch_cell {g_color[0].u_slice.u_detect.eco_lost} AND3x1_ASAP7_75t_R {
  A {g_color[0].u_slice.u_detect._0720_}
  B {g_color[0].u_slice.u_detect._0722_}
  C {g_color[0].u_slice.u_detect._0723_}
  Y {lost[0]}
}
patch_cell {g_color[1].u_slice.u_detect.eco_lost} AND3x1_ASAP7_75t_R {
  A {g_color[1].u_slice.u_detect._0711_}
  B {g_color[1].u_slice.u_detect._0713_}
  C {g_color[1].u_slice.u_detect._0714_}
  Y {lost[1]}
}
patch_cell {g_color[2].u_slice.u_detect.eco_lost} AND3x1_ASAP7_75t_R {
  A {g_color[2].u_slice.u_detect._0761_}
  B {g_color[2].u_slice.u_detect._0730_}
  C {g_color[2].u_slice.u_detect._0731_}
  Y {lost[2]}
}

# lse_regbank: |lost, inverted for the next-state gate
patch_cell {u_regbank.eco_lost_none} NOR3xp33_ASAP7_75t_R {
  A {lost[0]}
  B {lost[1]}
  C {lost[2]}
  Y {u_regbank.lost_none}
}

# lse_regbank: status_clear[2] = (global_write && offset == REG_STATUS) & command_wdata[2]
# _0682_ is ~global_write, net3433 is ~(offset == REG_STATUS) and _0170_ is
# command_wdata[2]'s QN.
patch_cell {u_regbank.eco_status_clear} NOR3xp33_ASAP7_75t_R {
  A {u_regbank._0682_}
  B {net3433}
  C {u_regbank._0170_}
  Y {u_regbank.status_clear[2]}
}

# lse_regbank: status[2] <= rst_n ? (status[2] & ~status_clear[2]) | lost : 0
# net3856 is the inverted reset, as status[0] and status[1] take it.
patch_cell {u_regbank.eco_status_hold} AO331x1_ASAP7_75t_R {
  A1 {u_regbank.lost_none}
  A2 {u_regbank.status_n[2]}
  A3 {u_regbank.status_n[2]}
  B1 {u_regbank.lost_none}
  B2 {u_regbank.status_clear[2]}
  B3 {u_regbank.status_clear[2]}
  C {net3856}
  Y {u_regbank.status_hold[2]}
}
patch_cell {u_regbank.eco_status_next} INVx1_ASAP7_75t_R {
  A {u_regbank.status_hold[2]}
  Y {u_regbank.status_next[2]}
}
patch_cell {u_regbank.status[2]$_DFF_P_} SDFHx1_ASAP7_75t_R {
  D {u_regbank.status_next[2]}
  QN {u_regbank.status_n[2]}
}

# lse_regbank: REG_STATUS: read_data[2:0] = status
# _0222_ is ~global_block and net3433 is ~(offset == REG_STATUS). A color
# block's registers are read after the global ones, so any color_block (QN
# _0001_ to _0003_) takes bit 2 instead. _0221_ is ~command_write, since a
# write returns 0, and _0400_ is the read data bit 2 that x_rdata[2] took.
patch_cell {u_regbank.eco_read_status} NOR3xp33_ASAP7_75t_R {
  A {u_regbank._0222_}
  B {net3433}
  C {u_regbank.status_n[2]}
  Y {u_regbank.read_status[2]}
}
patch_cell {u_regbank.eco_read_global} AND3x1_ASAP7_75t_R {
  A {u_regbank._0001_}
  B {u_regbank._0002_}
  C {u_regbank._0003_}
  Y {u_regbank.read_global}
}
patch_cell {u_regbank.eco_read_data} AO31x2_ASAP7_75t_R {
  A1 {u_regbank.read_status[2]}
  A2 {u_regbank._0221_}
  A3 {u_regbank.read_global}
  B {u_regbank._0400_}
  Y {u_regbank.read_data[2]}
}
patch_pin {u_regbank._2447_} A2 {u_regbank.read_data[2]}
patch_pin {u_regbank._2447_} A3 {u_regbank.read_data[2]}
