# Written by flow/eco_frozen.py from the cell reports of the ECO stages (make eco1-frozen).
[frozen]
start = "build/flow/5_3_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds the dropped-tile counters. Its new registers join the cclk tree at existing leaf buffers, and the gates of the old register read cones, which the new cones replace, are removed."
except = [
  "u_buffer_manager.dropped_q[0][0]$_DFF_P_",
  "u_buffer_manager.dropped_q[0][1]$_DFF_P_",
  "u_buffer_manager.dropped_q[1][0]$_DFF_P_",
  "u_buffer_manager.dropped_q[1][1]$_DFF_P_",
  "u_reg_file.dropped_q[0][0]$_DFF_P_",
  "u_reg_file.dropped_q[0][10]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][11]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][12]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][13]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][14]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][15]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][16]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][17]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][18]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][19]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][1]$_DFF_P_",
  "u_reg_file.dropped_q[0][20]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][21]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][22]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][23]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][24]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][25]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][26]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][27]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][28]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][29]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][2]$_DFF_P_",
  "u_reg_file.dropped_q[0][30]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][31]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][3]$_DFF_P_",
  "u_reg_file.dropped_q[0][4]$_DFF_P_",
  "u_reg_file.dropped_q[0][5]$_DFF_P_",
  "u_reg_file.dropped_q[0][6]$_DFF_P_",
  "u_reg_file.dropped_q[0][7]$_DFF_P_",
  "u_reg_file.dropped_q[0][8]$_DFFE_PP_",
  "u_reg_file.dropped_q[0][9]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][0]$_DFF_P_",
  "u_reg_file.dropped_q[1][10]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][11]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][12]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][13]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][14]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][15]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][16]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][17]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][18]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][19]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][1]$_DFF_P_",
  "u_reg_file.dropped_q[1][20]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][21]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][22]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][23]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][24]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][25]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][26]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][27]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][28]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][29]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][2]$_DFF_P_",
  "u_reg_file.dropped_q[1][30]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][31]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][3]$_DFF_P_",
  "u_reg_file.dropped_q[1][4]$_DFF_P_",
  "u_reg_file.dropped_q[1][5]$_DFF_P_",
  "u_reg_file.dropped_q[1][6]$_DFF_P_",
  "u_reg_file.dropped_q[1][7]$_DFF_P_",
  "u_reg_file.dropped_q[1][8]$_DFFE_PP_",
  "u_reg_file.dropped_q[1][9]$_DFFE_PP_",
  "_43481_",
  "_44335_",
  "_44336_",
  "_44339_",
  "_44340_",
  "_44341_",
  "_44344_",
  "_44345_",
  "_44349_",
  "_44350_",
  "_44351_",
  "_44352_",
  "_44353_",
  "_44358_",
  "_44359_",
  "_44360_",
  "_44362_",
  "_44363_",
  "_44364_",
  "_44365_",
  "_44366_",
  "_44367_",
  "_44368_",
  "_44369_",
  "_44370_",
  "_44371_",
  "_44372_",
  "_44373_",
  "_44374_",
  "_44375_",
  "_44376_",
  "_44377_",
  "_44378_",
  "_44379_",
  "_44380_",
  "_44381_",
  "_44382_",
  "_44383_",
  "_44384_",
  "_44385_",
  "_44386_",
  "_44387_",
  "_44388_",
  "_44389_",
  "_44390_",
  "_44391_",
  "_44392_",
  "_44393_",
  "_44398_",
  "_44399_",
  "_44400_",
  "_44401_",
  "_44402_",
  "_44403_",
  "_44404_",
  "_44405_",
  "_44411_",
  "_44412_",
  "_44413_",
  "_44414_",
  "_44415_",
  "_44416_",
  "_44417_",
  "_44422_",
  "_44423_",
  "_44424_",
  "_44425_",
  "_44426_",
  "_44429_",
  "_44430_",
  "_44436_",
  "_44437_",
  "_44438_",
  "_44439_",
  "_44440_",
  "_44441_",
  "_44442_",
  "_44443_",
  "_44444_",
  "_44445_",
  "_44446_",
  "_44447_",
  "_44448_",
  "_44449_",
  "_44450_",
  "_44451_",
  "_44452_",
  "_44453_",
  "_44454_",
  "_44455_",
  "_44456_",
  "_44457_",
  "_44458_",
  "_44459_",
  "_44460_",
  "_44461_",
  "_44462_",
  "_44463_",
  "_44464_",
  "_44465_",
  "_44466_",
  "_44467_",
  "_44468_",
  "_44469_",
  "_44470_",
  "_44471_",
  "_44472_",
  "_44473_",
  "_44474_",
  "_44475_",
  "_44476_",
  "_44477_",
  "_44478_",
  "_44479_",
  "_44480_",
  "_44481_",
  "_44482_",
  "_44483_",
  "_44484_",
  "_44485_",
  "_44486_",
  "_44487_",
  "_44488_",
  "_44489_",
  "_44490_",
  "_44491_",
  "_44492_",
  "_44493_",
  "_44494_",
  "_44495_",
  "_44496_",
  "_44497_",
  "_44498_",
  "_44499_",
  "_44500_",
  "_44501_",
  "_44502_",
  "_44503_",
  "_44504_",
  "_44505_",
  "_44506_",
  "_44507_",
  "_44508_",
  "_44509_",
  "_44510_",
  "_44511_",
  "_44512_",
  "_44513_",
  "_44514_",
  "_44515_",
  "_44516_",
  "_44517_",
  "_44518_",
  "_44519_",
  "_44520_",
  "_44521_",
  "_44522_",
  "_44523_",
  "_44524_",
  "_44525_",
  "_44526_",
  "_44527_",
  "_44528_",
  "_44529_",
  "_44530_",
  "_44531_",
  "_44532_",
  "_44533_",
  "_44534_",
  "_44535_",
  "_44536_",
  "_44537_",
  "_44538_",
  "_44539_",
  "_44540_",
  "_44541_",
  "_44542_",
  "_44543_",
  "_44544_",
  "_44545_",
  "_44546_",
  "_44547_",
  "_44548_",
  "_44549_",
  "_44550_",
  "_44551_",
  "_44552_",
  "_44553_",
  "_44554_",
  "_44555_",
  "_44556_",
  "_44557_",
  "_44558_",
  "_44559_",
  "_44560_",
  "_44561_",
  "_44562_",
  "_44563_",
  "_44564_",
  "_44565_",
  "_44566_",
  "_44567_",
  "_44568_",
  "_44569_",
  "_44570_",
  "_44571_",
  "_44572_",
  "_44573_",
  "_44574_",
  "_44575_",
  "_44576_",
  "_44577_",
  "_44578_",
  "rebuffer1461",
  "rebuffer1462",
  "rebuffer1587",
  "rebuffer1588",
  "rebuffer1670",
  "rebuffer1671",
  "rebuffer1672",
  "rebuffer1673",
  "rebuffer1674",
  "rebuffer1835",
  "rebuffer1836",
  "rebuffer1837",
  "rebuffer854",
  "rebuffer857",
]
