# wurren-rtp change order 1: the shared-pool floor, a script on the routed base revision
include = "signoff/rtp_top.common.toml"
design = "build/eco1/design.json"

[vars]
layout = "build/eco1/rtp_top"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Pins, outline, clock tree and placement of the start stay. The start's
# credit decision, which nothing reads after the edit, is removed, and the
# legalizer moved four cells that setup repair had resized.
[frozen]
start = "build/rtp_top/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # removed
    "_070329_", "_070333_", "_079005_", "_079006_", "_079007_", "_079008_", "_080345_", "_080346_",
    "_080347_", "_080348_", "_087711_", "_087712_", "_087713_", "_087714_", "_087716_", "_087718_",
    "_087719_", "_087720_", "_087721_", "_087722_", "_087723_", "_087724_", "_087725_", "_087726_",
    "_088205_", "_088206_", "_088207_", "_088208_", "_088209_", "_088395_", "_088396_", "_088397_",
    "_088398_", "_088399_", "_088400_", "_088401_", "_088402_", "_088403_", "_088517_", "_088518_",
    "_088639_", "_088640_", "_088641_", "_088804_", "_088805_", "_088806_", "_088808_", "_088809_",
    "_088885_", "_095734_", "_095735_", "_095771_", "_095772_", "_095773_", "_095986_", "_095987_",
    "_095988_", "_095989_", "_095990_", "_095991_", "_095992_", "_095993_", "_096262_", "_096263_",
    "_096264_", "_096265_", "_096266_", "_096267_", "_096268_", "_096269_", "_096270_", "_096271_",
    "_096272_", "_096273_", "_096274_", "_096275_", "_096364_", "_096545_", "_096584_", "_100054_",
    "_100055_", "_100171_", "_100174_", "_100175_", "_100198_", "_100220_", "_100221_", "_100222_",
    "_100223_", "_100224_", "_100225_", "_100226_", "_100239_", "_100240_", "_100243_", "_100244_",
    "_100245_", "_100246_", "_100247_", "_100248_", "_100253_", "_100254_", "_100265_", "_100269_",
    "_103139_", "_103140_", "_103141_", "_103142_", "_103143_", "_103144_", "_103145_", "_103146_",
    "_103148_", "_103149_", "_103154_", "_103155_", "_103156_", "_103162_", "_103163_", "_103165_",
    "_103166_", "_103167_", "_103168_", "_103171_", "_103172_", "_103175_", "_104635_", "_104637_",
    "rebuffer3494", "rebuffer3847", "rebuffer3906", "remap8380", "remap8381", "remap8417", "remap8418",
    "remap8419", "remap8420", "remap17297", "remap17298", "remap17335",
    # moved after a resize
    "_070610_", "_105397_", "rebuffer1103", "rebuffer4674"
]
reason = "change order 1 is applied by a script on the routed database of its start; it replaces the start's credit decision, whose 140 cells are removed, and four cells resized by its setup repair were moved to legal places"

# The statement of work's limit on each change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
