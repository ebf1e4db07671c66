include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
name = "crochet_rsq-rev1"
design = "eco/design.json"
patience = 3

# Release 1.1: revision 1 as an ECO on Release 1.0's routed layout
[files]
synth = "build/eco/crochet_rsq/synth.v"
def = "build/eco/crochet_rsq/final.def"
gds = "build/eco/crochet_rsq/final.gds"

[frozen]
start = "build/crochet_rsq/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "revision 1 changes only the logic of context word 3's counters and the identification, on Release 1.0's routed layout; the cells listed belonged to the changed registers' old fan-in cones, which nothing reads after the patch, and are swept"
# Cells of the old cones, written by make eco-except-write
except = [
  "_30538_",  # inv_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_48248_",  # inv_1 of the old cone of u_resequencer.w3_value[8]$_DFFE_PP_
  "_48935_",  # nand2_1 of the old cone of u_registers.bridge_read_data[0]$_DFFE_PP_
  "_48938_",  # nand2_1 of the old cone of u_registers.bridge_read_data[0]$_DFFE_PP_
  "_48942_",  # a22oi_1 of the old cone of u_registers.bridge_read_data[0]$_DFFE_PP_
  "_48943_",  # o2111ai_1 of the old cone of u_registers.bridge_read_data[0]$_DFFE_PP_
  "_50280_",  # nand2_1 of the old cone of u_resequencer.w3_value[22]$_DFFE_PP_
  "_50281_",  # nand2_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_50282_",  # nand2_1 of the old cone of u_resequencer.w3_value[19]$_DFFE_PP_
  "_50283_",  # nor2_1 of the old cone of u_resequencer.w3_value[20]$_DFFE_PP_
  "_50284_",  # nand2_1 of the old cone of u_resequencer.w3_value[21]$_DFFE_PP_
  "_50285_",  # nor2b_1 of the old cone of u_resequencer.w3_value[22]$_DFFE_PP_
  "_50286_",  # nand2_1 of the old cone of u_resequencer.w3_value[23]$_DFFE_PP_
  "_50287_",  # inv_1 of the old cone of u_resequencer.w3_value[21]$_DFFE_PP_
  "_50288_",  # and2_1 of the old cone of u_resequencer.w3_value[16]$_DFFE_PP_
  "_50289_",  # a21oi_1 of the old cone of u_resequencer.w3_value[22]$_DFFE_PP_
  "_50290_",  # nand2b_1 of the old cone of u_resequencer.w3_value[23]$_DFFE_PP_
  "_50317_",  # o21ai_1 of the old cone of u_resequencer.w3_value[8]$_DFFE_PP_
  "_50318_",  # nand2_1 of the old cone of u_resequencer.w3_value[8]$_DFFE_PP_
  "_50319_",  # o21ai_0 of the old cone of u_resequencer.w3_value[8]$_DFFE_PP_
  "_50320_",  # a21oi_1 of the old cone of u_resequencer.w3_value[9]$_DFFE_PP_
  "_50321_",  # nand2_1 of the old cone of u_resequencer.w3_value[9]$_DFFE_PP_
  "_50322_",  # a21oi_1 of the old cone of u_resequencer.w3_value[9]$_DFFE_PP_
  "_50323_",  # nor2_1 of the old cone of u_resequencer.w3_value[9]$_DFFE_PP_
  "_50324_",  # nor2_1 of the old cone of u_resequencer.w3_value[10]$_DFFE_PP_
  "_50325_",  # o21ai_0 of the old cone of u_resequencer.w3_value[10]$_DFFE_PP_
  "_50326_",  # o21a_1 of the old cone of u_resequencer.w3_value[10]$_DFFE_PP_
  "_50327_",  # nand2_1 of the old cone of u_resequencer.w3_value[11]$_DFFE_PP_
  "_50328_",  # nand2_1 of the old cone of u_resequencer.w3_value[11]$_DFFE_PP_
  "_50329_",  # a21oi_1 of the old cone of u_resequencer.w3_value[11]$_DFFE_PP_
  "_50330_",  # a21oi_1 of the old cone of u_resequencer.w3_value[11]$_DFFE_PP_
  "_50331_",  # nor2_1 of the old cone of u_resequencer.w3_value[12]$_DFFE_PP_
  "_50332_",  # a21oi_1 of the old cone of u_resequencer.w3_value[12]$_DFFE_PP_
  "_50333_",  # nand2_1 of the old cone of u_resequencer.w3_value[12]$_DFFE_PP_
  "_50334_",  # a21oi_1 of the old cone of u_resequencer.w3_value[12]$_DFFE_PP_
  "_50335_",  # nor2_1 of the old cone of u_resequencer.w3_value[12]$_DFFE_PP_
  "_50336_",  # a31oi_1 of the old cone of u_resequencer.w3_value[13]$_DFFE_PP_
  "_50337_",  # o21ai_0 of the old cone of u_resequencer.w3_value[13]$_DFFE_PP_
  "_50338_",  # nor2b_1 of the old cone of u_resequencer.w3_value[13]$_DFFE_PP_
  "_50339_",  # nor2b_1 of the old cone of u_resequencer.w3_value[14]$_DFFE_PP_
  "_50340_",  # a21oi_1 of the old cone of u_resequencer.w3_value[14]$_DFFE_PP_
  "_50341_",  # nand2_1 of the old cone of u_resequencer.w3_value[15]$_DFFE_PP_
  "_50342_",  # a21oi_1 of the old cone of u_resequencer.w3_value[14]$_DFFE_PP_
  "_50343_",  # nor2_1 of the old cone of u_resequencer.w3_value[14]$_DFFE_PP_
  "_50344_",  # nand2b_1 of the old cone of u_resequencer.w3_value[15]$_DFFE_PP_
  "_50345_",  # o31ai_1 of the old cone of u_resequencer.w3_value[15]$_DFFE_PP_
  "_50346_",  # nand2_1 of the old cone of u_resequencer.w3_value[16]$_DFFE_PP_
  "_50347_",  # o21ai_0 of the old cone of u_resequencer.w3_value[16]$_DFFE_PP_
  "_50348_",  # nand2b_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_50349_",  # a21oi_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_50350_",  # inv_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_50351_",  # a21oi_1 of the old cone of u_resequencer.w3_value[17]$_DFFE_PP_
  "_50352_",  # nor2_1 of the old cone of u_resequencer.w3_value[18]$_DFFE_PP_
  "_50353_",  # o21ai_0 of the old cone of u_resequencer.w3_value[18]$_DFFE_PP_
  "_50354_",  # o21a_1 of the old cone of u_resequencer.w3_value[18]$_DFFE_PP_
  "_50355_",  # nand2_1 of the old cone of u_resequencer.w3_value[19]$_DFFE_PP_
  "_50356_",  # a21oi_1 of the old cone of u_resequencer.w3_value[19]$_DFFE_PP_
  "_50357_",  # a21oi_1 of the old cone of u_resequencer.w3_value[19]$_DFFE_PP_
  "_50358_",  # a21oi_1 of the old cone of u_resequencer.w3_value[20]$_DFFE_PP_
  "_50359_",  # a21oi_1 of the old cone of u_resequencer.w3_value[20]$_DFFE_PP_
  "_50360_",  # nor2_1 of the old cone of u_resequencer.w3_value[20]$_DFFE_PP_
  "_50361_",  # nand2b_1 of the old cone of u_resequencer.w3_value[21]$_DFFE_PP_
  "_50362_",  # o31ai_1 of the old cone of u_resequencer.w3_value[21]$_DFFE_PP_
  "_50363_",  # a21oi_1 of the old cone of u_resequencer.w3_value[22]$_DFFE_PP_
  "_50364_",  # nor2_1 of the old cone of u_resequencer.w3_value[22]$_DFFE_PP_
  "_50365_",  # o31ai_1 of the old cone of u_resequencer.w3_value[23]$_DFFE_PP_
  "_50366_",  # inv_1 of the old cone of u_resequencer.w3_value[24]$_DFFE_PP_
  "_50367_",  # o21ai_1 of the old cone of u_resequencer.w3_value[24]$_DFFE_PP_
  "_50368_",  # nand2_1 of the old cone of u_resequencer.w3_value[24]$_DFFE_PP_
  "_50369_",  # o21ai_0 of the old cone of u_resequencer.w3_value[24]$_DFFE_PP_
  "_50370_",  # nand2_1 of the old cone of u_resequencer.w3_value[25]$_DFFE_PP_
  "_50371_",  # inv_1 of the old cone of u_resequencer.w3_value[25]$_DFFE_PP_
  "_50372_",  # nand2_1 of the old cone of u_resequencer.w3_value[25]$_DFFE_PP_
  "_50373_",  # a21oi_1 of the old cone of u_resequencer.w3_value[25]$_DFFE_PP_
  "_50374_",  # a21oi_1 of the old cone of u_resequencer.w3_value[25]$_DFFE_PP_
  "_50375_",  # nor2_1 of the old cone of u_resequencer.w3_value[26]$_DFFE_PP_
  "_50376_",  # o21ai_0 of the old cone of u_resequencer.w3_value[26]$_DFFE_PP_
  "_50377_",  # o21a_1 of the old cone of u_resequencer.w3_value[26]$_DFFE_PP_
  "_50378_",  # nand2_1 of the old cone of u_resequencer.w3_value[27]$_DFFE_PP_
  "_50379_",  # nand2_1 of the old cone of u_resequencer.w3_value[27]$_DFFE_PP_
  "_50380_",  # a21oi_1 of the old cone of u_resequencer.w3_value[27]$_DFFE_PP_
  "_50381_",  # a21oi_1 of the old cone of u_resequencer.w3_value[27]$_DFFE_PP_
  "_50382_",  # nor2_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50383_",  # nor2b_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50384_",  # nor2_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50385_",  # nand2_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50386_",  # a21oi_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50387_",  # nor2_1 of the old cone of u_resequencer.w3_value[28]$_DFFE_PP_
  "_50388_",  # a21oi_1 of the old cone of u_resequencer.w3_value[29]$_DFFE_PP_
  "_50389_",  # o21ai_0 of the old cone of u_resequencer.w3_value[29]$_DFFE_PP_
  "_50390_",  # nor2b_1 of the old cone of u_resequencer.w3_value[29]$_DFFE_PP_
  "_50391_",  # a31oi_1 of the old cone of u_resequencer.w3_value[30]$_DFFE_PP_
  "_50392_",  # nand4_1 of the old cone of u_resequencer.w3_value[31]$_DFFE_PP_
  "_50393_",  # a21oi_1 of the old cone of u_resequencer.w3_value[30]$_DFFE_PP_
  "_50394_",  # nor2_1 of the old cone of u_resequencer.w3_value[30]$_DFFE_PP_
  "_50395_",  # nand2b_1 of the old cone of u_resequencer.w3_value[31]$_DFFE_PP_
  "_50396_",  # o31ai_1 of the old cone of u_resequencer.w3_value[31]$_DFFE_PP_
]

# bounds of the ECO, from the trial run of the stage
[[goal]]
figure = "cells_added"
max = 125

[[goal]]
figure = "cells_removed"
max = 97

[[goal]]
figure = "nets_rerouted"
max = 276

# A deliberate test bug in revision 1's copy: frames accepted stops at 255
# like the other counts of word 3. The patch names build/eco/rev1, which make
# eco-copy writes; the faults check plants it in its copy of the project,
# where the build link becomes a folder of its own, so patch reaches the file
# there (patch -p1 in the project itself refuses a path through the link).
[[fault]]
patch = "eco/faults/accepted_saturates.patch"
fails = "bench:run/test=counter_limits"
