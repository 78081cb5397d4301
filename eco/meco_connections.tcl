# Release 1.3 patch on release 1.2's database
# Written by eco/write_connections.py from release 1.2's final netlist and DEF; spares of spare_north_3, spare_north_2 and spare_north_4

# count a block on the take of its last beat
connect {_37414_} A_N {net {u_port.block_end}}
connect {_37414_} B {net {u_port.block_end_seen}}

# REPLACED
use_spare spare_north_3_flop1 sg13g2_sdfrbp_1 "REPLACED flag"
use_spare spare_north_3_gate0 sg13g2_slgcp_1 "REPLACED clock, open out of control reset"
use_spare spare_north_3_nand0 sg13g2_nand2_1 "clear of REPLACED, active low"
use_spare spare_north_3_aoi1 sg13g2_a22oi_1 "next REPLACED, active low"
use_spare spare_north_3_inv0 sg13g2_inv_1 "next REPLACED"
connect spare_north_3_gate0 GATE {net {control_rst_n}}
connect spare_north_3_nand0 A {net {u_control.u_clear_gate.enable}}
connect spare_north_3_nand0 B {net {u_control.window_write_data\[13\]}}
connect spare_north_3_nand0 Y {new spare_north_3_replaced_clear_n}
connect spare_north_3_aoi1 A1 {net {u_control.u_apply_gate.enable}}
connect spare_north_3_aoi1 A2 {net {net15191}}
connect spare_north_3_aoi1 B1 {pin spare_north_3_flop1 Q}
connect spare_north_3_aoi1 B2 {new spare_north_3_replaced_clear_n}
connect spare_north_3_aoi1 Y {new spare_north_3_replaced_next_n}
connect spare_north_3_inv0 A {new spare_north_3_replaced_next_n}
connect spare_north_3_inv0 Y {new spare_north_3_replaced_next}
connect spare_north_3_flop1 D {new spare_north_3_replaced_next}

# IRQ_ENABLE[13]
use_spare spare_north_2_flop0 sg13g2_sdfrbp_1 "IRQ_ENABLE[13]"
use_spare spare_north_2_gate0 sg13g2_slgcp_1 "IRQ_ENABLE[13] clock, on IRQ_ENABLE writes"
connect spare_north_2_gate0 GATE {net {u_control.u_irq_enable_gate.enable}}
connect spare_north_2_flop0 D {net {u_control.window_write_data\[13\]}}

# irq
use_spare spare_north_4_aoi0 sg13g2_a21oi_1 "irq terms, active low"
use_spare spare_north_4_inv1 sg13g2_inv_1 "irq terms"
connect spare_north_4_aoi0 A1 {pin spare_north_3_flop1 Q}
connect spare_north_4_aoi0 A2 {pin spare_north_2_flop0 Q}
connect spare_north_4_aoi0 B1 {net {_00655_}}
connect spare_north_4_aoi0 Y {new spare_north_4_irq_next_n}
connect spare_north_4_inv1 A {new spare_north_4_irq_next_n}
connect spare_north_4_inv1 Y {new spare_north_4_irq_next}
connect {u_control.irq$_DFF_PN0_} D {new spare_north_4_irq_next}

# read data bit 13
use_spare spare_north_4_aoi1 sg13g2_a22oi_1 "ERROR[13] and IRQ_ENABLE[13] reads, active low"
use_spare spare_north_4_nor0 sg13g2_nor2_1 "other sources of bit 13, active low; B stays tied low"
use_spare spare_north_4_nand1 sg13g2_nand2_1 "read data bit 13"
connect spare_north_4_aoi1 A1 {net {net13849}}
connect spare_north_4_aoi1 A2 {pin spare_north_3_flop1 Q}
connect spare_north_4_aoi1 B1 {net {_09396_}}
connect spare_north_4_aoi1 B2 {pin spare_north_2_flop0 Q}
connect spare_north_4_aoi1 Y {new spare_north_4_read13_n}
connect spare_north_4_nor0 A {net {u_control.rdata_next\[13\]}}
connect spare_north_4_nor0 Y {new spare_north_4_read13_old_n}
connect spare_north_4_nand1 A {new spare_north_4_read13_n}
connect spare_north_4_nand1 B {new spare_north_4_read13_old_n}
connect spare_north_4_nand1 Y {new spare_north_4_read13}
connect {u_control.s_axil_rdata\[13\]$_DFF_PN0_} D {new spare_north_4_read13}

# REVISION 0x0103
connect {_32663_} B1 {net {u_control.u_revision.g_bit\[0\].high}}
