# Netlist patch for CONTROL.LOST_MASK, from spare cells in metal

# Each use_spare names a spare cell of release 1.2 and, for every pin that it
# joins to the logic, the tie net or open output it leaves and the net it takes.
# Pins not named stay on their cluster's tie cell. Each move_pin names a pin of
# an existing cell, the net it leaves and the net it takes.
#
# Nets of the existing logic:
#   u_regbank._0748_  hold of drive_loaded: rst_n & ~(global_write && offset == REG_CONTROL)
#   u_regbank._2262_  its inverse, ~rst_n | write of CONTROL
#   _2895_            rst_n, as drive_loaded's next-state gate takes it
#   u_regbank._0699_, u_regbank._0752_, u_regbank._0711_
#                     command_wdata[1], [2] and [3], each the inverse of its flop's QN
#   u_regbank._0222_  ~global_block
#   net3212           ~(offset == REG_CONTROL)
#   u_regbank._0221_  ~command_write, since a write reads 0
#   u_regbank.read_global
#                     no color block selected, from release 1.2
#   net10641, lost[1], net10640
#                     lost[0], lost[1] and lost[2] at release 1.2's |lost gate
#   net10642          read_status[2] of release 1.2, buffered
#   u_regbank.status_n[2], u_regbank.status_clear[2]
#                     inputs of release 1.2's status[2] next-state gate
#   u_regbank._0373_  ~read_data[1] ahead of x_rdata[1]
#   u_regbank._0412_  one term of read_data[3]
#
# Clusters: each mask flop sits in a cluster beside a leaf of its clock, c20
# for bit 1 (red), c04 for bit 2 (green) and c05 for bit 3 (blue). The read
# and loss paths had 27 to 116 ps of slack at SS, so each gate on them lies
# beside the existing wire and adds at most one stage, and the CONTROL read
# decode stays within c20 and c04. The layout stage checks each clock against
# the leaves of drive_loaded's gated clock and each scan neighbour against
# chain 4.

# Two copies of ~hold for the mask flops' next-state gates, since its
# inverter drives drive_loaded's gate and is too weak for six more loads
use_spare spare_c04_buf {
  A   spare_c04_low u_regbank._2262_
  Y   open          u_regbank.lost_mask_write[0]
}
use_spare spare_c05_buf {
  A   spare_c05_low u_regbank._2262_
  Y   open          u_regbank.lost_mask_write[1]
}

# lost_mask[0] <= rst_n ? (write of CONTROL ? command_wdata[1] : lost_mask[0]) : 0
# as ~((~hold | ~lost_mask[0]) & ~(~hold & rst_n & command_wdata[1]))
use_spare spare_c20_sdfh {
  CLK spare_c20_low clknet_tree_leaf_u_regbank_u_gate_bank_u_icg_tap3_0_1
  D   spare_c20_low u_regbank.lost_mask_next[0]
  SE  spare_c20_low net592
  SI  spare_c20_low g_color[1].u_slice._0388_
  QN  open          u_regbank.lost_mask_n[0]
}
use_spare spare_c20_nand3 {
  A   spare_c20_low u_regbank.lost_mask_write[0]
  B   spare_c20_low _2895_
  C   spare_c20_low u_regbank._0699_
  Y   open          u_regbank.lost_mask_load_n[0]
}
use_spare spare_c20_oai21 {
  A1  spare_c20_high u_regbank.lost_mask_write[0]
  A2  spare_c20_high u_regbank.lost_mask_n[0]
  B   spare_c20_high u_regbank.lost_mask_load_n[0]
  Y   open           u_regbank.lost_mask_next[0]
}
# The flop drives its own next-state gate, and a buffer the loads beyond the
# cluster, which took its slew to 0.46 ns against the 0.32 ns limit at SS
use_spare spare_c20_buf {
  A   spare_c20_low u_regbank.lost_mask_n[0]
  Y   open          u_regbank.lost_mask_n_copy[0]
}
# scan: word_middle[49] -> lost_mask[0] -> word_high[15] in chain 4
move_pin {g_color[1].u_slice.u_solve.word_high[15]$_DFFE_PP_} SI g_color[1].u_slice._0388_ u_regbank.lost_mask_n_copy[0]

# lost_mask[1] <= rst_n ? (write of CONTROL ? command_wdata[2] : lost_mask[1]) : 0
use_spare spare_c04_sdfh {
  CLK spare_c04_low clknet_tree_leaf_u_regbank__0226__5
  D   spare_c04_low u_regbank.lost_mask_next[1]
  SE  spare_c04_low net548
  SI  spare_c04_low _0350_
  QN  open          u_regbank.lost_mask_n[1]
}
use_spare spare_c04_nor2 {
  A   spare_c04_high u_regbank.lost_mask_write[0]
  B   spare_c04_high u_regbank.lost_mask_n[1]
  Y   open           u_regbank.lost_mask_hold[1]
}
use_spare spare_c04_ao32 {
  A1  spare_c04_low u_regbank.lost_mask_write[0]
  A2  spare_c04_low _2895_
  A3  spare_c04_low u_regbank._0752_
  B1  spare_c04_low u_regbank.lost_mask_hold[1]
  B2  spare_c04_low u_regbank.lost_mask_hold[1]
  Y   open          u_regbank.lost_mask_next[1]
}
# scan: replaced[5] of color 1 -> lost_mask[1] -> cfg_budget[3] in chain 4
move_pin {u_regbank.cfg_budget[3]$_DFFE_PP_} SI _0350_ u_regbank.lost_mask_n[1]

# lost_mask[2] <= rst_n ? (write of CONTROL ? command_wdata[3] : lost_mask[2]) : 0
use_spare spare_c05_sdfh {
  CLK spare_c05_low clknet_tree_leaf_u_regbank_u_gate_bank_u_icg_tap3_0_5
  D   spare_c05_low u_regbank.lost_mask_next[2]
  SE  spare_c05_low net397
  SI  spare_c05_low u_regbank.status_n[2]
  QN  open          u_regbank.lost_mask_n[2]
}
use_spare spare_c05_nor2 {
  A   spare_c05_high u_regbank.lost_mask_write[1]
  B   spare_c05_high u_regbank.lost_mask_n[2]
  Y   open           u_regbank.lost_mask_hold[2]
}
use_spare spare_c05_ao32 {
  A1  spare_c05_low u_regbank.lost_mask_write[1]
  A2  spare_c05_low _2895_
  A3  spare_c05_low u_regbank._0711_
  B1  spare_c05_low u_regbank.lost_mask_hold[2]
  B2  spare_c05_low u_regbank.lost_mask_hold[2]
  Y   open          u_regbank.lost_mask_next[2]
}
# scan: status[2] -> lost_mask[2] -> u_lum.waiting in chain 4
move_pin {u_lum.waiting$_DFF_P_} SI u_regbank.status_n[2] u_regbank.lost_mask_n[2]

# status[2] <= rst_n ? (status[2] & ~status_clear[2]) | |(lost & ~lost_mask) : 0
# The masked events go straight into release 1.2's next-state gate, whose
# A1 and B1 took ~|lost (net10643): the AOI22 gives ~((lost[0] & ~lost_mask[0])
# | (lost[2] & ~lost_mask[2])) and the NAND2 ~(lost[1] & ~lost_mask[1]), and
# the gate ANDs both into its two terms. The NAND2 sits in c20, between green's
# detector and its mask flop, whose weak outputs reached past their slew limit
# on the way to c05. This saves the NOR3 and buffer of
# ~|lost, which release 1.2 added and which now drive nothing.
use_spare spare_c05_aoi22 {
  A1  spare_c05_low net10641
  A2  spare_c05_low u_regbank.lost_mask_n_copy[0]
  B1  spare_c05_low net10640
  B2  spare_c05_low u_regbank.lost_mask_n[2]
  Y   open          u_regbank.lost_none_red_blue
}
use_spare spare_c20_nand2 {
  A   spare_c20_low lost[1]
  B   spare_c20_low u_regbank.lost_mask_n[1]
  Y   open          u_regbank.lost_none_green
}
move_pin u_regbank.eco_status_hold A1 net10643 u_regbank.lost_none_red_blue
move_pin u_regbank.eco_status_hold A2 u_regbank.status_n[2] u_regbank.lost_none_green
move_pin u_regbank.eco_status_hold B1 net10643 u_regbank.lost_none_red_blue
move_pin u_regbank.eco_status_hold B2 u_regbank.status_clear[2] u_regbank.lost_none_green

# The NOR3 of ~|lost now drives only its buffer, which drives nothing. Its
# inputs move to c20's tie-low, so that the three loss nets no longer reach it.
move_pin u_regbank.eco_lost_none A net10641 spare_c20_low
move_pin u_regbank.eco_lost_none B lost[1] spare_c20_low
move_pin u_regbank.eco_lost_none C net10640 spare_c20_low

# REG_CONTROL: read_data[3:0] = {lost_mask, drive_loaded}
# read_control_block = global_block & offset == REG_CONTROL
# read_control_n = ~(read_control_block & ~command_write & read_global)
use_spare spare_c20_aoi22 {
  A1  spare_c20_low u_regbank._0222_
  A2  spare_c20_low u_regbank._0222_
  B1  spare_c20_low net3212
  B2  spare_c20_low net3212
  Y   open          u_regbank.read_control_block
}
use_spare spare_c04_nand3 {
  A   spare_c04_low u_regbank.read_control_block
  B   spare_c04_low u_regbank._0221_
  C   spare_c04_low u_regbank.read_global
  Y   open          u_regbank.read_control_n
}

# read_data[1] |= read of CONTROL & lost_mask[0]. x_rdata[1] takes the
# inverse of read_data[1] (u_regbank._0373_) at its OAI22, which now gets
# ~read_data[1] & (read_control_n | ~lost_mask[0]).
use_spare spare_c04_ao22 {
  A1  spare_c04_low u_regbank._0373_
  A2  spare_c04_low u_regbank.read_control_n
  B1  spare_c04_low u_regbank._0373_
  B2  spare_c04_low u_regbank.lost_mask_n_copy[0]
  Y   open          u_regbank.read_data_n[1]
}
move_pin u_regbank._2421_ A2 u_regbank._0373_ u_regbank.read_data_n[1]

# read_data[2] |= read of CONTROL & lost_mask[1], beside the STATUS term of
# release 1.2's read gate, which adds ~command_write & read_global
use_spare spare_c04_inv {
  A   spare_c04_low u_regbank.lost_mask_n[1]
  Y   open          u_regbank.lost_mask[1]
}
use_spare spare_c20_ao22 {
  A1  spare_c20_low net10642
  A2  spare_c20_low net10642
  B1  spare_c20_low u_regbank.read_control_block
  B2  spare_c20_low u_regbank.lost_mask[1]
  Y   open          u_regbank.read_status_control[2]
}
move_pin u_regbank.eco_read_data A1 net10642 u_regbank.read_status_control[2]

# read_data[3] |= read of CONTROL & lost_mask[2]. read_data[3] is a NAND of
# net4058 and the AND5 u_regbank._2462_, whose B input (u_regbank._0412_, with
# 272 ps of slack against 104 ps on the others) now takes
# u_regbank._0412_ & (read_control_n | ~lost_mask[2]).
# ~lost_mask[2] comes to c20 through an inverter pair, which keeps the 44 um
# to c20 off the flop's output
use_spare spare_c05_inv {
  A   spare_c05_low u_regbank.lost_mask_n[2]
  Y   open          u_regbank.lost_mask[2]
}
use_spare spare_c20_inv {
  A   spare_c20_low u_regbank.lost_mask[2]
  Y   open          u_regbank.lost_mask_n_copy[2]
}
use_spare spare_c20_ao32 {
  A1  spare_c20_low u_regbank._0412_
  A2  spare_c20_low u_regbank.read_control_n
  A3  spare_c20_low u_regbank.read_control_n
  B1  spare_c20_low u_regbank._0412_
  B2  spare_c20_low u_regbank.lost_mask_n_copy[2]
  Y   open          u_regbank.read_term[3]
}
move_pin u_regbank._2462_ B u_regbank._0412_ u_regbank.read_term[3]
