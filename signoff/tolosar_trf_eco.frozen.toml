# Written by flow/eco_frozen.py from the ECO's list of swept gates (make eco-frozen); do not edit.
# The ECO starts from release 1.2's routed top and keeps its ports, pins, outline, placement and
# clock tree. What it adds or removes is listed under except.
[frozen]
start = "build/tolosar_trf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "comparators 16 and 17 of every port can trigger: new mask registers, their match stage and their logic"
except = [
  # new registers
  "u_top_registers.level_mask_ext*",
  "u_trigger_sequencer.match_stage*16*",
  "u_trigger_sequencer.match_stage*17*",
  "u_trigger_sequencer.match_stage*34*",
  "u_trigger_sequencer.match_stage*35*",
  "u_trigger_sequencer.match_stage*52*",
  "u_trigger_sequencer.match_stage*53*",
  "u_trigger_sequencer.match_stage*70*",
  "u_trigger_sequencer.match_stage*71*",
  # the patch's gates, clock leaves and diodes, and the repairs' cells, all named so by the ECO
  "eco_*",
  # gates that the patch left without load and swept
  "_04470_",
  "_04485_",
  "_04486_",
  "_04487_",
  "_04490_",
  "_04492_",
  "_04501_",
  "_04502_",
  "_04504_",
  "_04506_",
  "_04507_",
  "_04510_",
  "_04511_",
  "_04512_",
  "_04513_",
  "_04514_",
  "_04524_",
  "_04529_",
  "_04535_",
  "_04540_",
  "_04544_",
  "_04549_",
  "_04550_",
  "_04556_",
  "_04557_",
  "_04563_",
  "_04564_",
  "_04568_",
  "_04573_",
  "_04574_",
  "_04575_",
  "_04583_",
  "_04587_",
  "_04588_",
  "_04589_",
  "_04591_",
  "_04593_",
  "_04594_",
  "_04598_",
  "_04599_",
  "_04601_",
  "_04603_",
  "_04604_",
  "_04606_",
  "_04609_",
  "_04610_",
  "_04613_",
  "_04614_",
  "_04616_",
  "_04618_",
  "_04619_",
  "_04620_",
  "_04622_",
  "_04623_",
  "_04624_",
  "_04625_",
  "_04629_",
  "_04632_",
  "_04633_",
  "_04634_",
  "_04635_",
  "_04636_",
  "_04639_",
  "_04640_",
  "_04642_",
  "_04643_",
  "_04644_",
  "_04645_",
  "_04646_",
  "_04647_",
  "_04648_",
  "_04649_",
  "_05697_",
  "_05720_",
  "_05740_",
  "_05741_",
  "_05742_",
  "_05767_",
  "_05768_",
  "_05783_",
  "_05784_",
  "_05815_",
  "_05816_",
  "_05817_",
  "_05818_",
  "_05839_",
  "_05847_",
  "_05861_",
  "_05876_",
  "_05890_",
  "_05897_",
  "_05898_",
  "_05899_",
  "_05922_",
  "_05924_",
  "_05930_",
  "_05933_",
  "_05934_",
  "_05936_",
  "_05938_",
  "_05939_",
  "_05941_",
  "_05942_",
  "_05945_",
  "_05946_",
  "_05949_",
  "_05950_",
  "_05951_",
  "_05952_",
  "_05955_",
  "_05956_",
  "_05958_",
  "_05959_",
  "_05960_",
  "_05961_",
  "_05964_",
  "_05965_",
  "_05966_",
  "_05967_",
  "_05968_",
  "_05969_",
  "_05970_",
  "_05971_",
  "_05972_",
  "_05973_",
  "_05974_",
  "_05975_",
  "_05976_",
  "_05977_",
  "_05978_",
  "_05979_",
  "_05980_",
  "_05981_",
  "_05982_",
  "_05983_",
  "_05984_",
  "_05985_",
  "_05986_",
  "_05987_",
  "_05988_",
  "_05989_",
  "_05990_",
  "_05991_",
  "_05992_",
  "_05993_",
  "_05994_",
  "_05995_",
  "_05996_",
  "_05997_",
  "_05998_",
  "_05999_",
  "_06000_",
  "_06001_",
  "_06002_",
  "_06003_",
  "_06004_",
  "_06005_",
  "_06006_",
  "_06007_",
  "_06008_",
  "_06009_",
  "_06010_",
  "_06011_",
  "_06012_",
  "_06013_",
  "_06014_",
  "_06015_",
  "_06016_",
  "_06017_",
  "_06018_",
  "_06019_",
  "_06020_",
  "_06021_",
  "_06022_",
  "_06023_",
  "_06024_",
  "_06025_",
  "_06026_",
  "_06027_",
  "_06028_",
  "_06029_",
  "_06030_",
  "_06031_",
  "_06032_",
  "_06033_",
  "_06034_",
  "_06035_",
  "_06036_",
  "_06037_",
  "_06038_",
  "_06039_",
  "_06040_",
  "_06041_",
  "_06083_",
  "_06086_",
  "_06087_",
  "_06088_",
  "_06089_",
  "_07191_",
  "_07594_",
  "_07625_",
  "_07648_",
  "fanout6398",
  "rebuffer2177",
  "rebuffer2180",
  "rebuffer2186",
  "rebuffer2187",
  "rebuffer2188",
  "rebuffer2189",
  "rebuffer2190",
  "rebuffer4256",
  "rebuffer4257",
  "rebuffer4865",
  "rebuffer4887",
  "rebuffer4891",
  "rebuffer4892",
  "rebuffer4893",
  "rebuffer6068",
  "rebuffer6070",
  "rebuffer6071",
  "rebuffer6074",
  "rebuffer6076",
  "rebuffer6078",
  "rebuffer6079",
  "rebuffer6084",
  "rebuffer6085",
  "rebuffer6086",
  "rebuffer6087",
  "rebuffer6088",
  "remap4290",
  "remap4291",
  "remap6080",
  "remap6081",
  "remap6082",
]
