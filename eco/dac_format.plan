# DAC_FORMAT and ID 0xDD540002 on the spare cells of the release 1.2 top
#
# gate NAME KIND CLUSTER... PIN=NET...   a spare of KIND from the clusters, nearest
#                                        to the cells it meets; its output is eco_NAME
# flop NAME CLUSTER... PIN=NET...        a spare flop; leaf:PATTERN takes the nearest
#                                        leaf net with fewer than 8 loads, leaf:PATTERN@PORT
#                                        one that an even number of inverters joins to
#                                        PORT, chain=PATTERN the nearest chain link of
#                                        that clock, never after a synchronizer's first stage
# move INSTANCE/PIN NET                  the pin leaves its net for NET
# pin:INSTANCE/PIN names the net on a pin of the release netlist.

# APB DECODE
# The DAC_ENABLE term of the core-target decode stops reading paddr[2], so
# 0x0144 is forwarded to the core like 0x0140.
move _17822_/C _01614_

# ID BITS 1:0
gate id_read    nor2b  spare_apb_*  A=_01848_ B_N=_01861_
gate id_bit0    nor2b  spare_apb_*  A=id_read B_N=_01871_
move _17905_/B1 id_bit0
gate id_bit1_n  nor2   spare_apb_*  A=pin:u_apb_regs.apb_prdata[1]$_DFFE_PP0P_/D B=id_read
gate id_bit1    inv    spare_apb_*  A=id_bit1_n
move u_apb_regs.apb_prdata[1]$_DFFE_PP0P_/D id_bit1

# CORE DECODE OF 0x0144
gate format_high    nor2   spare_regs_*  A=_02834_ B=u_apb_regs.held_address[7]
gate format_low     nor2b  spare_regs_*  A=net2153 B_N=net2152
gate format_high6   and2   spare_regs_*  A=format_high B=u_apb_regs.held_address[6]
gate format_low5    and2   spare_regs_*  A=format_low B=_02819_
gate format_select  and2   spare_regs_*  A=format_high6 B=format_low5

# REGISTER
gate format_write   nor2b  spare_regs_*  A=_03448_ B_N=format_select
gate format_next    mux2   spare_regs_*  A0=offset_binary A1=net2158 S=format_write
flop offset_binary  spare_regs_*  D=format_next CLK=leaf:clknet_leaf_*_clk RESET_B=leaf:core_reset_* SCE=leaf:net*@scan_en chain=clknet_leaf_*_clk

# READ
# The read term is held off in the SRAM capture state, which a presetn in the
# middle of an SRAM read can reach with 0x0144 in the held address.
gate format_load    and2   spare_regs_*  A=format_select B=net2367
gate format_read_n  nand2  spare_regs_*  A=format_load B=offset_binary
gate format_read    and2   spare_regs_*  A=_02886_ B=format_read_n
move _18923_/A2 format_read

# FORMAT TO THE DAC REGISTER
gate format_east    buf    spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A=offset_binary
gate format_middle  buf    spare_dac_2 spare_dac_3  A=format_east
gate format_far     buf    spare_dac_0 spare_dac_1  A=format_middle

# BIT 15 OF EACH SAMPLE
gate invert_15      inv    spare_dac_0 spare_dac_1  A=pin:u_dac_out.dac_data[15]$_DFF_PP0_/D
gate sample_15      mux2   spare_dac_0 spare_dac_1  A0=pin:u_dac_out.dac_data[15]$_DFF_PP0_/D A1=invert_15 S=format_far
move u_dac_out.dac_data[15]$_DFF_PP0_/D sample_15
gate invert_31      inv    spare_dac_0 spare_dac_1  A=pin:u_dac_out.dac_data[31]$_DFF_PP0_/D
gate sample_31      mux2   spare_dac_0 spare_dac_1  A0=pin:u_dac_out.dac_data[31]$_DFF_PP0_/D A1=invert_31 S=format_far
move u_dac_out.dac_data[31]$_DFF_PP0_/D sample_31
gate invert_47      inv    spare_dac_2 spare_dac_3  A=pin:u_dac_out.dac_data[47]$_DFF_PP0_/D
gate sample_47      mux2   spare_dac_2 spare_dac_3  A0=pin:u_dac_out.dac_data[47]$_DFF_PP0_/D A1=invert_47 S=format_middle
move u_dac_out.dac_data[47]$_DFF_PP0_/D sample_47
gate invert_63      inv    spare_dac_2 spare_dac_3  A=pin:u_dac_out.dac_data[63]$_DFF_PP0_/D
gate sample_63      mux2   spare_dac_2 spare_dac_3  A0=pin:u_dac_out.dac_data[63]$_DFF_PP0_/D A1=invert_63 S=format_middle
move u_dac_out.dac_data[63]$_DFF_PP0_/D sample_63
gate invert_79      inv    spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A=pin:u_dac_out.dac_data[79]$_DFF_PP0_/D
gate sample_79      mux2   spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A0=pin:u_dac_out.dac_data[79]$_DFF_PP0_/D A1=invert_79 S=format_east
move u_dac_out.dac_data[79]$_DFF_PP0_/D sample_79
gate invert_95      inv    spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A=pin:u_dac_out.dac_data[95]$_DFF_PP0_/D
gate sample_95      mux2   spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A0=pin:u_dac_out.dac_data[95]$_DFF_PP0_/D A1=invert_95 S=format_east
move u_dac_out.dac_data[95]$_DFF_PP0_/D sample_95
gate invert_111     inv    spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A=pin:u_dac_out.dac_data[111]$_DFF_PP0_/D
gate sample_111     mux2   spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A0=pin:u_dac_out.dac_data[111]$_DFF_PP0_/D A1=invert_111 S=format_east
move u_dac_out.dac_data[111]$_DFF_PP0_/D sample_111
gate invert_127     inv    spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A=pin:u_dac_out.dac_data[127]$_DFF_PP0_/D
gate sample_127     mux2   spare_dac_4 spare_dac_5 spare_dac_6 spare_dac_7  A0=pin:u_dac_out.dac_data[127]$_DFF_PP0_/D A1=invert_127 S=format_east
move u_dac_out.dac_data[127]$_DFF_PP0_/D sample_127
