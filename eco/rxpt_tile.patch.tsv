# instance	pin	old_net	new_net
# Names as the DEF writes them, with brackets escaped (\[ \]).

# CTRL[20] inject, shared term: reg_writes[0] & reg_wdata[20] (OA22 with A2 and B2 left on the tie, an AND2)
spare_oa22_x3_y2_0	A1	spare_tie_x3_y2_0_low	net2716
spare_oa22_x3_y2_0	B1	spare_tie_x3_y2_0_low	net733
spare_oa22_x3_y2_0	Y	-	eco_inject_20

# CTRL[20] inject, lane 0: difference[0] D = old D xnor (reg_sel[0] nand shared term)
spare_nand2_x0_y2_1	A	spare_tie_x0_y2_0_low	_0707_
spare_nand2_x0_y2_1	B	spare_tie_x0_y2_0_low	eco_inject_20
spare_nand2_x0_y2_1	Y	-	eco_inject_n_0
spare_xnor2_x0_y2_0	A	spare_tie_x0_y2_0_low	g_lane\[0\].u_lane.u_prbs_checker._130_
spare_xnor2_x0_y2_0	B	spare_tie_x0_y2_0_low	eco_inject_n_0
spare_xnor2_x0_y2_0	Y	-	eco_inject_d_0
g_lane\[0\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[0\].u_lane.u_prbs_checker._130_	eco_inject_d_0

# CTRL[20] inject, lane 1: difference[0] D = old D xnor (reg_sel[1] nand shared term)
spare_nand2_x1_y1_0	A	spare_tie_x1_y1_0_low	_0709_
spare_nand2_x1_y1_0	B	spare_tie_x1_y1_0_low	eco_inject_20
spare_nand2_x1_y1_0	Y	-	eco_inject_n_1
spare_xnor2_x0_y1_0	A	spare_tie_x0_y1_0_low	g_lane\[1\].u_lane.u_prbs_checker._130_
spare_xnor2_x0_y1_0	B	spare_tie_x0_y1_0_low	eco_inject_n_1
spare_xnor2_x0_y1_0	Y	-	eco_inject_d_1
g_lane\[1\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[1\].u_lane.u_prbs_checker._130_	eco_inject_d_1

# CTRL[20] inject, lane 2: difference[0] D = old D xnor (reg_sel[2] nand shared term)
spare_nand2_x1_y2_1	A	spare_tie_x1_y2_0_low	_0713_
spare_nand2_x1_y2_1	B	spare_tie_x1_y2_0_low	eco_inject_20
spare_nand2_x1_y2_1	Y	-	eco_inject_n_2
spare_xnor2_x1_y2_0	A	spare_tie_x1_y2_0_low	g_lane\[2\].u_lane.u_prbs_checker._130_
spare_xnor2_x1_y2_0	B	spare_tie_x1_y2_0_low	eco_inject_n_2
spare_xnor2_x1_y2_0	Y	-	eco_inject_d_2
g_lane\[2\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[2\].u_lane.u_prbs_checker._130_	eco_inject_d_2

# CTRL[20] inject, lane 3: difference[0] D = old D xnor (reg_sel[3] nand shared term)
spare_nand2_x2_y2_1	A	spare_tie_x2_y2_0_low	_0715_
spare_nand2_x2_y2_1	B	spare_tie_x2_y2_0_low	eco_inject_20
spare_nand2_x2_y2_1	Y	-	eco_inject_n_3
spare_xnor2_x2_y2_0	A	spare_tie_x2_y2_0_low	net5841
spare_xnor2_x2_y2_0	B	spare_tie_x2_y2_0_low	eco_inject_n_3
spare_xnor2_x2_y2_0	Y	-	eco_inject_d_3
g_lane\[3\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	net5841	eco_inject_d_3

# CTRL[20] inject, lane 4: difference[0] D = old D xnor (reg_sel[4] nand shared term)
spare_nand2_x2_y1_1	A	spare_tie_x2_y1_0_low	_0711_
spare_nand2_x2_y1_1	B	spare_tie_x2_y1_0_low	eco_inject_20
spare_nand2_x2_y1_1	Y	-	eco_inject_n_4
spare_xnor2_x2_y1_0	A	spare_tie_x2_y1_0_low	g_lane\[4\].u_lane.u_prbs_checker._130_
spare_xnor2_x2_y1_0	B	spare_tie_x2_y1_0_low	eco_inject_n_4
spare_xnor2_x2_y1_0	Y	-	eco_inject_d_4
g_lane\[4\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[4\].u_lane.u_prbs_checker._130_	eco_inject_d_4

# CTRL[20] inject, lane 5: difference[0] D = old D xnor (reg_sel[5] nand shared term)
spare_nand2_x3_y2_0	A	spare_tie_x3_y2_0_low	_0703_
spare_nand2_x3_y2_0	B	spare_tie_x3_y2_0_low	eco_inject_20
spare_nand2_x3_y2_0	Y	-	eco_inject_n_5
spare_xnor2_x3_y2_0	A	spare_tie_x3_y2_0_low	g_lane\[5\].u_lane.u_prbs_checker._130_
spare_xnor2_x3_y2_0	B	spare_tie_x3_y2_0_low	eco_inject_n_5
spare_xnor2_x3_y2_0	Y	-	eco_inject_d_5
g_lane\[5\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[5\].u_lane.u_prbs_checker._130_	eco_inject_d_5

# CTRL[20] inject, lane 6: difference[0] D = old D xnor (reg_sel[6] nand shared term)
spare_nand2_x5_y1_1	A	spare_tie_x5_y1_0_low	_0705_
spare_nand2_x5_y1_1	B	spare_tie_x5_y1_0_low	eco_inject_20
spare_nand2_x5_y1_1	Y	-	eco_inject_n_6
spare_xnor2_x4_y1_0	A	spare_tie_x4_y1_0_low	g_lane\[6\].u_lane.u_prbs_checker._130_
spare_xnor2_x4_y1_0	B	spare_tie_x4_y1_0_low	eco_inject_n_6
spare_xnor2_x4_y1_0	Y	-	eco_inject_d_6
g_lane\[6\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[6\].u_lane.u_prbs_checker._130_	eco_inject_d_6

# CTRL[20] inject, lane 7: difference[0] D = old D xnor (reg_sel[7] nand shared term)
spare_nand2_x4_y2_1	A	spare_tie_x4_y2_0_low	_0699_
spare_nand2_x4_y2_1	B	spare_tie_x4_y2_0_low	eco_inject_20
spare_nand2_x4_y2_1	Y	-	eco_inject_n_7
spare_xnor2_x4_y2_0	A	spare_tie_x4_y2_0_low	g_lane\[7\].u_lane.u_prbs_checker._130_
spare_xnor2_x4_y2_0	B	spare_tie_x4_y2_0_low	eco_inject_n_7
spare_xnor2_x4_y2_0	Y	-	eco_inject_d_7
g_lane\[7\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[7\].u_lane.u_prbs_checker._130_	eco_inject_d_7

# CTRL[20] inject, lane 8: difference[0] D = old D xnor (reg_sel[8] nand shared term)
# The first NAND2 of bin x5_y2 left three M2 line-end markers between its B and Y wires under the held
# nets of 2.0, so lane 8 takes the second NAND2 of that bin
spare_nand2_x5_y2_0	A	spare_tie_x5_y2_0_low	_0701_
spare_nand2_x5_y2_0	B	spare_tie_x5_y2_0_low	eco_inject_20
spare_nand2_x5_y2_0	Y	-	eco_inject_n_8
spare_xnor2_x5_y2_0	A	spare_tie_x5_y2_0_low	g_lane\[8\].u_lane.u_prbs_checker._130_
spare_xnor2_x5_y2_0	B	spare_tie_x5_y2_0_low	eco_inject_n_8
spare_xnor2_x5_y2_0	Y	-	eco_inject_d_8
g_lane\[8\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	g_lane\[8\].u_lane.u_prbs_checker._130_	eco_inject_d_8

# CTRL[20] inject, lane 9: difference[0] D = old D xnor (reg_sel[9] nand shared term)
spare_nand2_x6_y3_0	A	spare_tie_x6_y3_0_low	_0682_
spare_nand2_x6_y3_0	B	spare_tie_x6_y3_0_low	eco_inject_20
spare_nand2_x6_y3_0	Y	-	eco_inject_n_9
spare_xnor2_x6_y2_0	A	spare_tie_x6_y2_0_low	net5844
spare_xnor2_x6_y2_0	B	spare_tie_x6_y2_0_low	eco_inject_n_9
spare_xnor2_x6_y2_0	Y	-	eco_inject_d_9
g_lane\[9\].u_lane.u_prbs_checker.difference\[0\]$_DFF_P_	D	net5844	eco_inject_d_9

# nets_rerouted 56
