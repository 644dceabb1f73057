# instance	pin	old_net	new_net
# Names as the DEF writes them, with brackets escaped (\[ \]).

# STATUS[31:28] revision 1, bit 28: net15982 at u_reg_bus._0865_/B becomes net15982 | STATUS read strobe, an XOR since net15982 is 0 under the strobe; strobe from net7175 and net7099 (!(register == 2))
spare_nor2_x10_y1_1	A	spare_tie_x10_y1_0_low	net7175
spare_nor2_x10_y1_1	B	spare_tie_x10_y1_0_low	net7099
spare_nor2_x10_y1_1	Y	-	eco_revision_read
spare_xor2_x10_y1_0	A	spare_tie_x10_y1_0_low	net15982
spare_xor2_x10_y1_0	B	spare_tie_x10_y1_0_low	eco_revision_read
spare_xor2_x10_y1_0	Y	-	eco_revision_28
u_reg_bus._0865_	B	net15982	eco_revision_28


# nets_rerouted 6
