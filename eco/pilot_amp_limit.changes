# PILOT_AMP held to 2047, on release 1.0's layout with metal and vias only.
# amp_over (byte-1 strobe AND wdata[11]) is ORed into each a22oi's write-data
# input and into the byte-0 strobe of the byte-0 write enable, so that a write
# that sets bit 11 leaves bits 10:0 high. Only early nets from the AXI
# request registers change, and the late write enables keep their paths.
# The held bit 11 leaves the logic: its loads move to a tie-low net.

# AMP_OVER
# net43042 is the delayed wstrb[1], net43010 the delayed wdata[11].
spare over_n sg13g2_nand2_1 _158861_
connect over_n A net43042
connect over_n B net43010
connect over_n Y eco_amp_over_n
spare over_a sg13g2_inv_2 _170966_
connect over_a A eco_amp_over_n
connect over_a Y eco_amp_over_a
spare over_b sg13g2_inv_2 _158863_
connect over_b A eco_amp_over_n
connect over_b Y eco_amp_over_b

# WRITE DATA OF BITS 0 TO 5
# The mux passes its data input when that is 1, else amp_over.
spare or0 sg13g2_mux2_1 _170966_
connect _170966_ A2 eco_amp_data0
connect or0 X eco_amp_data0
connect or0 A0 eco_amp_over_a
connect or0 A1 net43044
connect or0 S net43044
spare or1 sg13g2_mux2_1 _170968_
connect _170968_ A2 eco_amp_data1
connect or1 X eco_amp_data1
connect or1 A0 eco_amp_over_a
connect or1 A1 net3022
connect or1 S net3022
spare or2 sg13g2_mux2_1 _170970_
connect _170970_ B1 eco_amp_data2
connect or2 X eco_amp_data2
connect or2 A0 eco_amp_over_a
connect or2 A1 _009918_
connect or2 S _009918_
spare or3 sg13g2_mux2_1 _170972_
connect _170972_ B1 eco_amp_data3
connect or3 X eco_amp_data3
connect or3 A0 eco_amp_over_a
connect or3 A1 net3024
connect or3 S net3024
spare or4 sg13g2_mux2_1 _170974_
connect _170974_ A2 eco_amp_data4
connect or4 X eco_amp_data4
connect or4 A0 eco_amp_over_a
connect or4 A1 net3025
connect or4 S net3025
spare or5 sg13g2_mux2_1 _170976_
connect _170976_ B1 eco_amp_data5
connect or5 X eco_amp_data5
connect or5 A0 eco_amp_over_a
connect or5 A1 net43144
connect or5 S net43144
# WRITE DATA OF BITS 6 TO 10, BYTE-0 STROBE
# Data NOR amp_over, inverted. Bit 10 is held inverted, and its a22oi
# gives the inverted bit, so it takes the same OR.
spare or6 sg13g2_nor2_1 _170978_
spare or6_inv sg13g2_inv_2 or6
connect _170978_ B1 eco_amp_data6
connect or6_inv Y eco_amp_data6
connect or6_inv A eco_amp_data6_n
connect or6 Y eco_amp_data6_n
connect or6 A net43142
connect or6 B eco_amp_over_b
spare or7 sg13g2_nor2_1 _170980_
spare or7_inv sg13g2_inv_2 or7
connect _170980_ B1 eco_amp_data7
connect or7_inv Y eco_amp_data7
connect or7_inv A eco_amp_data7_n
connect or7 Y eco_amp_data7_n
connect or7 A net43143
connect or7 B eco_amp_over_b
spare or8 sg13g2_nor2_1 _158863_
spare or8_inv sg13g2_inv_2 or8
connect _158863_ B1 eco_amp_data8
connect or8_inv Y eco_amp_data8
connect or8_inv A eco_amp_data8_n
connect or8 Y eco_amp_data8_n
connect or8 A net43016
connect or8 B eco_amp_over_b
spare or9 sg13g2_nor2_1 _158865_
spare or9_inv sg13g2_inv_2 or9
connect _158865_ B1 eco_amp_data9
connect or9_inv Y eco_amp_data9
connect or9_inv A eco_amp_data9_n
connect or9 Y eco_amp_data9_n
connect or9 A net43014
connect or9 B eco_amp_over_b
spare or10 sg13g2_nor2_1 _158867_
spare or10_inv sg13g2_inv_2 or10
connect _158867_ B1 eco_amp_data10
connect or10_inv Y eco_amp_data10
connect or10_inv A eco_amp_data10_n
connect or10 Y eco_amp_data10_n
connect or10 A net43018
connect or10 B eco_amp_over_b
spare orstrobe0 sg13g2_nor2_1 _170962_
spare orstrobe0_inv sg13g2_inv_2 orstrobe0
connect _170962_ C eco_amp_strobe0
connect orstrobe0_inv Y eco_amp_strobe0
connect orstrobe0_inv A eco_amp_strobe0_n
connect orstrobe0 Y eco_amp_strobe0_n
connect orstrobe0 A net18011
connect orstrobe0 B eco_amp_over_a
# BIT 11
# Its loads read 0: the read mux and the buffer to the engine and pilots.
connect _158648_ B1 spare_2_tielo_1_net
connect rebuffer3125 A spare_2_tielo_1_net
