# Release 1.1: the DAC safe word, made as a functional ECO on the routed
# cbc_top of release 1.0. The RTL and bench are release 1.0's with the
# patches in eco/dac_safe/, applied by make under build/.
include = ["signoff/cbc_top_dac_safe.limits.toml", "signoff/cbc_top.block.toml"]
design = "signoff/designs/cbc_top_dac_safe.json"

[files]
synth = "build/eco_dac_safe/synth/cbc_top.synth.v"
def = "build/top_dac_safe/final.def"
gds = "build/top_dac_safe/final.gds"

# Release 1.0's routed block is the start. The new cells go into free sites
# and nothing of 1.0 moves.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.dac_hold*", "u_regs.dac_safe_word*", "u_regs.u_safe_gate.*",
  "u_dac_gather.hold*", "u_dac_gather.held_word*", "u_dac_gather.reset_history*",
  "u_safe_reset_sync.*", "clkbuf_eco_*",
  # Swept 1.0 cells, written by scripts/eco_frozen.py from the ECO run
  "_04063_",
  "_04064_",
  "_04065_",
  "_04066_",
  "_04067_",
  "_04068_",
  "_04070_",
  "_04072_",
  "_04073_",
  "_04075_",
  "_04077_",
  "_04078_",
  "_04079_",
  "_04082_",
  "_04085_",
  "_04086_",
  "_04087_",
  "_04096_",
  "_04097_",
  "_04098_",
  "_04099_",
  "_04100_",
  "_04101_",
  "_04102_",
  "_04103_",
  "_04104_",
  "_04105_",
  "_04106_",
  "_04107_",
  "_04109_",
  "_04110_",
  "_04111_",
  "_04112_",
  "_04113_",
  "_04114_",
  "_04115_",
  "_04116_",
  "_04117_",
  "_04118_",
  "_04119_",
  "_04120_",
  "_04121_",
  "_04122_",
  "_04123_",
  "_04126_",
  "_04127_",
  "_04128_",
  "_04129_",
  "_04130_",
  "_04131_",
  "_04132_",
  "_04134_",
  "_04135_",
  "_04136_",
  "_04137_",
  "_04138_",
  "_04139_",
  "_04140_",
  "_04141_",
  "_04142_",
  "_04146_",
  "_04147_",
  "_04148_",
  "_04149_",
  "_04150_",
  "_04151_",
  "_04152_",
  "_04153_",
  "_04154_",
  "_04155_",
  "_04156_",
  "_04157_",
  "_04158_",
  "_04159_",
  "_04160_",
  "_04161_",
  "_04162_",
  "_04167_",
  "_04168_",
  "_04169_",
  "_04184_",
  "_04185_",
  "_04186_",
  "_04187_",
  "_04188_",
  "_04189_",
  "_04190_",
  "_04192_",
  "_04193_",
  "_04198_",
  "_04199_",
  "_04200_",
  "_04204_",
  "_04205_",
  "_04206_",
  "_04207_",
  "_04208_",
  "_04209_",
  "_04210_",
  "_04211_",
  "_04212_",
  "_04213_",
  "_04214_",
  "_04215_",
  "_04216_",
  "_04217_",
  "_04221_",
  "_04222_",
  "_04223_",
  "_04225_",
  "_04226_",
  "_04230_",
  "_04231_",
  "_04233_",
  "_04234_",
  "_04235_",
  "_04236_",
  "_04237_",
  "_04239_",
  "_04240_",
  "_04241_",
  "_04242_",
  "_04243_",
  "_04245_",
  "_04246_",
  "_04247_",
  "_04249_",
  "_04250_",
  "_04251_",
  "_04252_",
  "_04253_",
  "_04254_",
  "_04255_",
  "_04256_",
  "_04257_",
  "_04258_",
  "_04259_",
  "_04260_",
  "_04261_",
  "_04262_",
  "_04263_",
  "_04264_",
  "_04265_",
  "_04266_",
  "_04267_",
  "_04268_",
  "_04269_",
  "_04270_",
  "_04271_",
  "_04272_",
  "_04273_",
  "_04274_",
  "_04275_",
  "_04276_",
  "_04278_",
  "_04279_",
  "_04280_",
  "_04281_",
  "_04282_",
  "_04283_",
  "_04285_",
  "_04286_",
  "_04287_",
  "_04288_",
  "_04289_",
  "_04290_",
  "_04292_",
  "_04293_",
  "_04294_",
  "_04295_",
  "_04297_",
  "_04298_",
  "_04299_",
  "_04300_",
  "_04302_",
  "_04657_",
  "_04658_",
  "_04659_",
  "_04662_",
  "_04663_",
  "_04664_",
  "_04665_",
  "_04666_",
  "_04667_",
  "_04668_",
  "_04669_",
  "_04670_",
  "_04671_",
  "_04672_",
  "_04673_",
  "_04675_",
  "_04676_",
  "_04677_",
  "_04678_",
  "_04679_",
  "_04680_",
  "_04681_",
  "_04683_",
  "_04684_",
  "_04686_",
  "_04687_",
  "_04688_",
  "_04689_",
  "_04690_",
  "_04692_",
  "_04693_",
  "_04694_",
  "_04695_",
  "_04696_",
  "_04697_",
  "_04698_",
  "_04699_",
  "_04700_",
  "_04701_",
  "_04702_",
  "_04703_",
  "_04704_",
  "_04705_",
  "fanout3253",
  "fanout3255",
  "hold3136",
  "hold3150",
  "hold3167",
  "hold3178",
  "hold3187",
  "hold3305",
  "hold3307",
  "hold3308",
  "hold3309",
  "hold3386",
  "hold3387",
  "hold3389",
  "hold3390",
  "hold3391",
  "hold3448",
  "hold3450",
  "hold3452",
  "hold3453",
  "hold3454",
  "rebuffer1064",
  "rebuffer1065",
  "rebuffer1066",
  "rebuffer1067",
  "rebuffer1075",
  "rebuffer1076",
  "rebuffer1077",
  "rebuffer1078",
  "rebuffer1101",
  "rebuffer1672",
  "rebuffer2591",
  "rebuffer2617",
  "rebuffer2618",
  "rebuffer2631",
  "rebuffer2632",
  "rebuffer2633",
  "rebuffer2634",
  "rebuffer2635",
  "rebuffer2636",
  "rebuffer2637",
  "rebuffer2638",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2641",
  "rebuffer2642",
  "rebuffer2643",
  "rebuffer2644",
  "rebuffer2645",
  "rebuffer2646",
  "rebuffer2647",
  "rebuffer898",
  "remap2744",
  "remap2745",
  "remap2746",
  "remap2747",
  "remap2748",
  "remap2749",
  "remap2750",
  "remap2751",
  "remap2752",
  "remap2753",
  "remap2754",
  "remap2755",
  "remap2756",
  "remap2757",
  "remap2758",
  "remap2759",
  "remap2760",
  "remap2761",
  # End of the swept cells
]
reason = "The added flip-flops (DAC_SAFE, the hold register, the held word, the reset history and the synchronizer of the reset that clears them) are new clock sinks, the clock gate of the DAC_SAFE bank and its two clones are new clock tree cells, and the 1.0 gates swept from the changed data cones of the DAC word and response word registers are removed cells."

# Targets of the ECO itself: the estimate is 700 cells added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1050
