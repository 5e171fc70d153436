# CTRL.dbf_disable of release 1.4, in metal on the base layers of release 1.3.1
# Every cell below is a spare cell of the base layout; no cell is placed, moved, sized or removed.
# Names are as the DEF writes them. SDFH has only a QN output.
# The edits change 73 nets. Routing them again, the router also trims one wire end of a neighbouring
# net (_056291_), so 74 nets are rerouted, the goal nets_rerouted of the ECO configuration.

# Shadow bit: group 70, the only group with axi_clk registers, 83 um from the CTRL fields
# D = ctrl_load ? (!axi_rst_q & w_data[2]) : shadow, where ctrl_load is the enable of the CTRL clock gate
# (_063677_) and net4141 is the data of bit 2 that every AXI field shares.
spare spare_g070_sdfh_0 shadow CTRL.dbf_disable, scan chain 15 between axi_rdata[31] and axi_rdata[30]
spare spare_g070_inv_0 shadow bit, true polarity
spare spare_g070_inv_1 inverted CTRL load enable
spare spare_g070_ao22_0 hold multiplexer of the shadow bit
spare spare_g070_buf_0 repeater of the shadow bit to the read-back and the active bit
net eco_shadow_d
net eco_shadow_n
net eco_shadow
net eco_ctrl_load_n
net eco_shadow_far
disconnect spare_g070_sdfh_0 D
disconnect spare_g070_sdfh_0 SE
disconnect spare_g070_sdfh_0 SI
connect spare_g070_sdfh_0 D eco_shadow_d
connect spare_g070_sdfh_0 QN eco_shadow_n
connect spare_g070_sdfh_0 SE scan_en_tree_leaf_45_net
connect spare_g070_sdfh_0 SI _000034_
disconnect u_axi_regs.axi_rdata\[30\]$_DFF_P_ SI
connect u_axi_regs.axi_rdata\[30\]$_DFF_P_ SI eco_shadow_n
disconnect spare_g070_inv_0 A
connect spare_g070_inv_0 A eco_shadow_n
connect spare_g070_inv_0 Y eco_shadow
disconnect spare_g070_inv_1 A
connect spare_g070_inv_1 A _063677_
connect spare_g070_inv_1 Y eco_ctrl_load_n
disconnect spare_g070_ao22_0 A1
disconnect spare_g070_ao22_0 A2
disconnect spare_g070_ao22_0 B1
disconnect spare_g070_ao22_0 B2
connect spare_g070_ao22_0 A1 _063677_
connect spare_g070_ao22_0 A2 net4141
connect spare_g070_ao22_0 B1 eco_ctrl_load_n
connect spare_g070_ao22_0 B2 eco_shadow
connect spare_g070_ao22_0 Y eco_shadow_d
disconnect spare_g070_buf_0 A
connect spare_g070_buf_0 A eco_shadow
connect spare_g070_buf_0 Y eco_shadow_far

# Read-back: axi_rdata[2] takes shadow & (source == CTRL) besides its old data.
# _028563_ selects CTRL bits 0 and 1 in the read multiplexer, but also three table words (0x060,
# 0x11c, 0x15c); address bits 5 and 8 at 0 (QN of ar_addr[5] and ar_addr[8]) leave CTRL alone.
spare spare_g011_nand2_0 shadow bit and the shared CTRL read select, inverted
spare spare_g011_nand2_1 address bits 5 and 8 not both 0
spare spare_g011_nor2_0 read select of CTRL bit 2 with the shadow bit
spare spare_g011_ao22_0 read-back of CTRL bit 2 into axi_rdata[2], both A inputs on the old data
net eco_read_shadow_n
net eco_read_high_n
net eco_read_ctrl
net eco_rdata2_d
disconnect spare_g011_nand2_0 A
disconnect spare_g011_nand2_0 B
connect spare_g011_nand2_0 A _028563_
connect spare_g011_nand2_0 B eco_shadow_far
connect spare_g011_nand2_0 Y eco_read_shadow_n
disconnect spare_g011_nand2_1 A
disconnect spare_g011_nand2_1 B
connect spare_g011_nand2_1 A _000805_
connect spare_g011_nand2_1 B _000808_
connect spare_g011_nand2_1 Y eco_read_high_n
disconnect spare_g011_nor2_0 A
disconnect spare_g011_nor2_0 B
connect spare_g011_nor2_0 A eco_read_shadow_n
connect spare_g011_nor2_0 B eco_read_high_n
connect spare_g011_nor2_0 Y eco_read_ctrl
disconnect spare_g011_ao22_0 A1
disconnect spare_g011_ao22_0 A2
disconnect spare_g011_ao22_0 B1
disconnect spare_g011_ao22_0 B2
connect spare_g011_ao22_0 A1 _063864_
connect spare_g011_ao22_0 A2 _063864_
connect spare_g011_ao22_0 B1 eco_read_ctrl
connect spare_g011_ao22_0 B2 eco_read_ctrl
connect spare_g011_ao22_0 Y eco_rdata2_d
disconnect u_axi_regs.axi_rdata\[2\]$_DFF_P_ D
connect u_axi_regs.axi_rdata\[2\]$_DFF_P_ D eco_rdata2_d

# Active bit: group 23, between the input stage and the edge store, scan chain 3 (its band)
# D = copy_load ? (!rst_q & shadow) : active, where copy_load is the enable of the copy clock gate
# (_094146_) and _028254_ is a copy of !rst_q nearby.
spare spare_g023_sdfh_0 active CTRL.dbf_disable, scan chain 3 between window_luma[3][84] and window_luma[3][102]
spare spare_g023_nand2_0 inverted next active value at a copy
spare spare_g023_inv_0 inverted copy load enable
spare spare_g023_aoi22_0 hold multiplexer of the active bit
spare spare_g023_inv_1 active bit, true polarity, to the boundary-strength gates
net eco_active_d
net eco_active_n
net eco_active_set_n
net eco_copy_load_n
net eco_dbf_disable
disconnect spare_g023_sdfh_0 D
disconnect spare_g023_sdfh_0 SE
disconnect spare_g023_sdfh_0 SI
connect spare_g023_sdfh_0 D eco_active_d
connect spare_g023_sdfh_0 QN eco_active_n
connect spare_g023_sdfh_0 SE scan_en_tree_leaf_123_net
connect spare_g023_sdfh_0 SI _014555_
# The scan hop to window_luma[3][102] is short and its capture clock is gated, so a buffer
# holds it: +6.2 ps at FF without one.
spare spare_g023_buf_0 hold buffer of the scan hop after the active bit
net eco_active_scan
disconnect spare_g023_buf_0 A
connect spare_g023_buf_0 A eco_active_n
connect spare_g023_buf_0 Y eco_active_scan
disconnect u_vpass.window_luma\[3\]\[102\]$_DFF_P_ SI
connect u_vpass.window_luma\[3\]\[102\]$_DFF_P_ SI eco_active_scan
disconnect spare_g023_nand2_0 A
disconnect spare_g023_nand2_0 B
connect spare_g023_nand2_0 A _028254_
connect spare_g023_nand2_0 B eco_shadow_far
connect spare_g023_nand2_0 Y eco_active_set_n
disconnect spare_g023_inv_0 A
connect spare_g023_inv_0 A _094146_
connect spare_g023_inv_0 Y eco_copy_load_n
disconnect spare_g023_aoi22_0 A1
disconnect spare_g023_aoi22_0 A2
disconnect spare_g023_aoi22_0 B1
disconnect spare_g023_aoi22_0 B2
connect spare_g023_aoi22_0 A1 _094146_
connect spare_g023_aoi22_0 A2 eco_active_set_n
connect spare_g023_aoi22_0 B1 eco_copy_load_n
connect spare_g023_aoi22_0 B2 eco_active_n
connect spare_g023_aoi22_0 Y eco_active_d
disconnect spare_g023_inv_1 A
connect spare_g023_inv_1 A eco_active_n
connect spare_g023_inv_1 Y eco_dbf_disable

# Repeaters of the active bit to the west (left field) and east (edge store) gates
spare spare_g013_buf_0 repeater of the active bit to the left-field gates
spare spare_g032_buf_0 repeater of the active bit toward the edge store
spare spare_g051_buf_0 repeater of the active bit at the edge store
net eco_dbf_disable_west
net eco_dbf_disable_east1
net eco_dbf_disable_east
disconnect spare_g013_buf_0 A
connect spare_g013_buf_0 A eco_dbf_disable
connect spare_g013_buf_0 Y eco_dbf_disable_west
disconnect spare_g032_buf_0 A
connect spare_g032_buf_0 A eco_dbf_disable
connect spare_g032_buf_0 Y eco_dbf_disable_east1
disconnect spare_g051_buf_0 A
connect spare_g051_buf_0 A eco_dbf_disable_east1
connect spare_g051_buf_0 Y eco_dbf_disable_east

# Boundary-strength gates: each replaces the inverter that turns a stage-0 QN (or its copy) into the
# true bit; NOR2(QN, disable) is that bit cleared while the active bit is 1. The old inverter keeps
# its input and loses its output.
# left field bit 0, bs[0]: _123755_ replaced by spare_g005_nor2_0
spare spare_g005_nor2_0 left field bit 0, bs[0]
disconnect _123755_ Y
disconnect spare_g005_nor2_0 A
disconnect spare_g005_nor2_0 B
connect spare_g005_nor2_0 A _019653_
connect spare_g005_nor2_0 B eco_dbf_disable_west
connect spare_g005_nor2_0 Y _040110_
# left field bit 1, bs[1]: _124560_ replaced by spare_g005_nor2_1
spare spare_g005_nor2_1 left field bit 1, bs[1]
disconnect _124560_ Y
disconnect spare_g005_nor2_1 A
disconnect spare_g005_nor2_1 B
connect spare_g005_nor2_1 A _019654_
connect spare_g005_nor2_1 B eco_dbf_disable_west
connect spare_g005_nor2_1 Y _040915_
# left field bit 14, bs_cb[0]: _110330_ replaced by spare_g014_nor2_0
spare spare_g014_nor2_0 left field bit 14, bs_cb[0]
disconnect _110330_ Y
disconnect spare_g014_nor2_0 A
disconnect spare_g014_nor2_0 B
connect spare_g014_nor2_0 A _019667_
connect spare_g014_nor2_0 B eco_dbf_disable_west
connect spare_g014_nor2_0 Y _026715_
# left field bit 17, bs_cr[1]: _111287_ replaced by spare_g014_nor2_1
spare spare_g014_nor2_1 left field bit 17, bs_cr[1]
disconnect _111287_ Y
disconnect spare_g014_nor2_1 A
disconnect spare_g014_nor2_1 B
connect spare_g014_nor2_1 A _019670_
connect spare_g014_nor2_1 B eco_dbf_disable_west
connect spare_g014_nor2_1 Y _027669_
# left field bit 15, bs_cb[1]: _110878_ replaced by spare_g013_nor2_0
spare spare_g013_nor2_0 left field bit 15, bs_cb[1]
disconnect _110878_ Y
disconnect spare_g013_nor2_0 A
disconnect spare_g013_nor2_0 B
connect spare_g013_nor2_0 A _019668_
connect spare_g013_nor2_0 B eco_dbf_disable_west
connect spare_g013_nor2_0 Y _027262_
# left field bit 16, bs_cr[0]: _111196_ replaced by spare_g013_nor2_1
spare spare_g013_nor2_1 left field bit 16, bs_cr[0]
disconnect _111196_ Y
disconnect spare_g013_nor2_1 A
disconnect spare_g013_nor2_1 B
connect spare_g013_nor2_1 A _019669_
connect spare_g013_nor2_1 B eco_dbf_disable_west
connect spare_g013_nor2_1 Y _027579_
# top field bit 15, bs_cb[1], edge store write data: rebuffer3170 replaced by spare_g023_nor2_0
spare spare_g023_nor2_0 top field bit 15, bs_cb[1], edge store write data
disconnect rebuffer3170 Y
disconnect spare_g023_nor2_0 A
disconnect spare_g023_nor2_0 B
connect spare_g023_nor2_0 A _017396_
connect spare_g023_nor2_0 B eco_dbf_disable
connect spare_g023_nor2_0 Y net3170
# top field bit 0, bs[0], edge store write data: rebuffer3143 replaced by spare_g050_nor2_0
spare spare_g050_nor2_0 top field bit 0, bs[0], edge store write data
disconnect rebuffer3143 Y
disconnect spare_g050_nor2_0 A
disconnect spare_g050_nor2_0 B
connect spare_g050_nor2_0 A _037987_
connect spare_g050_nor2_0 B eco_dbf_disable_east
connect spare_g050_nor2_0 Y net3143
# top field bit 1, bs[1], edge store write data: rebuffer3145 replaced by spare_g058_nor2_0
spare spare_g058_nor2_0 top field bit 1, bs[1], edge store write data
disconnect rebuffer3145 Y
disconnect spare_g058_nor2_0 A
disconnect spare_g058_nor2_0 B
connect spare_g058_nor2_0 A net3144
connect spare_g058_nor2_0 B eco_dbf_disable_east
connect spare_g058_nor2_0 Y net3145
# top field bit 14, bs_cb[0], edge store write data: rebuffer3169 replaced by spare_g051_aoi21_0
spare spare_g051_aoi21_0 top field bit 14, bs_cb[0], edge store write data
disconnect rebuffer3169 Y
# An AOI21 with both A inputs on the bit is a NOR2, since the group has no third NOR2.
disconnect spare_g051_aoi21_0 A1
disconnect spare_g051_aoi21_0 A2
disconnect spare_g051_aoi21_0 B
connect spare_g051_aoi21_0 A1 net3168
connect spare_g051_aoi21_0 A2 net3168
connect spare_g051_aoi21_0 B eco_dbf_disable_east
connect spare_g051_aoi21_0 Y net3169
# top field bit 16, bs_cr[0], edge store write data: rebuffer3173 replaced by spare_g051_nor2_0
spare spare_g051_nor2_0 top field bit 16, bs_cr[0], edge store write data
disconnect rebuffer3173 Y
disconnect spare_g051_nor2_0 A
disconnect spare_g051_nor2_0 B
connect spare_g051_nor2_0 A net17443
connect spare_g051_nor2_0 B eco_dbf_disable_east
connect spare_g051_nor2_0 Y net3173
# top field bit 17, bs_cr[1], edge store write data: rebuffer3175 replaced by spare_g051_nor2_1
spare spare_g051_nor2_1 top field bit 17, bs_cr[1], edge store write data
disconnect rebuffer3175 Y
disconnect spare_g051_nor2_1 A
disconnect spare_g051_nor2_1 B
connect spare_g051_nor2_1 A net17444
connect spare_g051_nor2_1 B eco_dbf_disable_east
connect spare_g051_nor2_1 Y net3175
