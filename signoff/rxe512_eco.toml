include = "signoff/rxe512_eco.limits.toml"
design = "designs/rxe512_eco.json"

[files]
synth = "build/rxe512_eco/synth.v"
def = "build/rxe512_eco/fill.def"
gds = "build/rxe512_eco/rxe512_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]
vars = { RXE_SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so only the layout has them"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["rxe.ahb.tail_pending*"]
modes = ["func"]
reason = "the raw hresetn pin qualifies ahb.tail_pending, which marks an address phase held in the reset tail: a master released by the same pin presents that phase only after the pin has risen, the synchronizer shows the pin high only from the third edge, and the first two edges of the tail need the pin itself; the constraints' maximum delay of 1,000 ps from the pin covers the path (design review finding E4)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter their domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rxe.ahb.request$*", "rxe.regs.acknowledge$*", "rxe.regs.busy$*", "rxe.core_reset_sync.reset$*"]
reason = "request and acknowledge of the four-phase register handshake, the core's busy level and its reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["rxe.ahb.request_address*", "rxe.ahb.request_write*", "rxe.ahb.request_data*", "rxe.ahb.table_data*", "rxe.regs.read_data*"]
reason = "address, direction and data of a register access, held stable from before the request until after the acknowledge"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite sideband inputs that this slave does not use, and IDLE and BUSY differ from NONSEQ and SEQ in htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the register map decodes haddr[11:0], and the upper address bits select the slave in the fabric's decoder"

# the ECO leaves the layout of rxe512 (run r19) as it is and only adds the change
[frozen]
start = "build/rxe512/fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "rxe.ahb.tail_pending*", "rxe.ahb.phase_core_target*", "rxe.ahb.phase_format_error*",
    "rxe.regs.cmd_kind[2]*", "rxe.ingress.fs_kind[2]*", "rxe.ingress.lk_kind[2]*",
    # swept cells, written by eco/frozen_except.py from build/rxe512_eco/eco_swept.txt
    "remap48943", "remap51821", "rxe.ahb._0887_", "remap48942", "rxe.ahb._0884_", "rxe.ahb._0883_", "rxe.ahb._0879_",
    "rebuffer16012", "rxe.symbol._0271_", "rxe.groups[3].state_group._3177_", "rxe.groups[2].state_group._3277_",
    "rebuffer5307", "rebuffer5306", "rxe.groups[1].state_group._3318_", "rxe.groups[0].state_group._3795_",
    "rebuffer50784", "rxe.regs._2894_", "rxe.regs._2893_", "rxe.regs._1735_", "rxe.regs._2892_", "rxe.regs._2891_",
    "rxe.regs._2890_", "rxe.regs._3094_", "rebuffer45168", "rebuffer45167", "rxe.regs._2137_", "rxe.regs._2136_",
    "rxe.regs._2135_", "rxe.regs._2134_", "rxe.regs._2133_", "rxe.regs._2132_", "rxe.regs._2131_", "rxe.regs._2130_",
    "rxe.regs._2896_", "rxe.regs._1738_", "rxe.regs._2895_", "rxe.regs._1737_", "rxe.regs._2064_", "rxe.regs._1590_",
    "rxe.regs._2063_", "rxe.regs._2062_", "rxe.regs._2906_", "rxe.regs._3019_", "rxe.regs._3018_", "rxe.regs._3017_",
    "rxe.regs._3016_", "rxe.regs._3015_", "rxe.regs._3014_", "rxe.regs._3013_", "rxe.regs._3012_", "rxe.ahb._0747_",
    "rxe.regs._3011_", "rxe.regs._3010_", "rxe.regs._2905_", "rxe.regs._3009_", "rxe.regs._3008_", "rxe.regs._3007_",
    "rxe.regs._3006_", "rxe.regs._3005_", "rxe.regs._3004_", "rebuffer45198", "rxe.regs._3003_", "rebuffer45197",
    "rxe.regs._3002_", "rxe.regs._3001_", "rxe.regs._3000_", "rxe.regs._2904_", "rebuffer709", "rxe.regs._2999_",
    "rxe.regs._2998_", "rxe.regs._2997_", "rxe.regs._2996_", "rxe.regs._2995_", "rxe.regs._2994_", "rxe.regs._2993_",
    "rxe.regs._2992_", "rxe.regs._2991_", "rxe.regs._2990_", "rxe.regs._2903_", "rxe.regs._2989_", "rxe.regs._2988_",
    "rxe.regs._2987_", "rxe.regs._2986_", "rxe.regs._2985_", "rxe.regs._2984_", "rxe.regs._2983_", "rxe.regs._2982_",
    "rxe.regs._2981_", "rxe.ahb._0716_", "rxe.regs._2980_", "rxe.regs._2902_", "rxe.regs._1744_", "rxe.regs._2979_",
    "rxe.regs._2978_", "rxe.regs._2977_", "rxe.regs._2976_", "rxe.regs._2975_", "rxe.regs._2974_", "rxe.regs._2950_",
    "rxe.regs._2949_", "rxe.regs._2948_", "rxe.regs._2947_", "rxe.regs._2901_", "rxe.regs._1743_", "rxe.regs._2946_",
    "rxe.regs._2945_", "rxe.regs._2944_", "rxe.regs._1786_", "rxe.regs._2943_", "rebuffer45194", "rxe.regs._2942_",
    "rxe.regs._2941_", "rxe.regs._2940_", "rxe.regs._2939_", "rxe.regs._2938_", "rxe.regs._2937_", "rxe.regs._2900_",
    "rxe.regs._2936_", "rxe.regs._2935_", "rebuffer45193", "rxe.regs._2934_", "rxe.regs._2933_", "rxe.regs._2932_",
    "rxe.regs._2931_", "rxe.regs._1773_", "rxe.regs._2930_", "rxe.regs._2929_", "rxe.regs._2928_", "rebuffer11050",
    "rxe.regs._2927_", "rxe.regs._1769_", "rxe.regs._2899_", "rxe.regs._1741_", "rxe.regs._2926_", "rxe.regs._2925_",
    "rxe.regs._2924_", "rxe.regs._2923_", "rxe.regs._1765_", "rxe.regs._2922_", "rxe.regs._1764_", "rxe.regs._2921_",
    "rebuffer743", "rxe.regs._2920_", "rxe.regs._2919_", "rxe.regs._2918_", "rebuffer45190", "rxe.regs._2917_",
    "rxe.regs._2898_", "rxe.regs._1740_", "rxe.regs._2916_", "rxe.regs._2915_", "rxe.regs._1757_", "rxe.regs._2914_",
    "rxe.regs._2913_", "rxe.regs._1755_", "rxe.regs._2912_", "rxe.regs._2911_", "rxe.regs._2910_", "rxe.regs._1752_",
    "rxe.regs._2909_", "rxe.regs._1751_", "rxe.regs._3047_", "rxe.regs._3046_", "rxe.regs._3045_", "rxe.regs._3044_",
    "rxe.regs._1863_", "rxe.regs._3043_", "rxe.regs._3042_", "rxe.regs._3041_", "rxe.regs._3040_", "rxe.regs._2908_",
    "rebuffer717", "rxe.regs._3039_", "rxe.regs._3038_", "rxe.regs._3037_", "rxe.regs._3036_", "rxe.regs._3035_",
    "rxe.regs._3034_", "rxe.regs._3033_", "rxe.regs._3032_", "rxe.regs._3031_", "rxe.regs._3030_", "rxe.regs._2907_",
    "rxe.regs._1749_", "rxe.regs._3029_", "rebuffer45200", "rxe.regs._3028_", "load_slew42099", "rebuffer9016",
    "rxe.regs._3027_", "rxe.regs._3026_", "rxe.regs._3025_", "rxe.regs._3024_", "rxe.regs._3023_", "rxe.regs._3022_",
    "rebuffer48427", "rebuffer20598", "rebuffer9014", "rxe.regs._3021_", "rebuffer48426", "rebuffer20601",
    "rxe.regs._3020_", "rxe.regs._2897_", "load_slew42702", "rxe.regs._1739_", "rxe.regs._3095_", "rebuffer9020",
    "rebuffer9015", "rxe.regs._2060_", "rxe.regs._1595_", "rxe.regs._1594_", "rxe.regs._2059_", "rxe.regs._1597_",
    "rxe.context_store._0482_", "rebuffer20626", "rebuffer49584", "rebuffer58378", "rxe.context_store._0481_",
    "rebuffer16978", "rebuffer16688", "rebuffer16687", "remap52690", "rxe.context_store._0480_", "rebuffer51406",
    "rxe.context_store._0353_", "rxe.context_store._0479_", "rxe.context_store._0478_", "rxe.context_store._0477_",
    "rxe.context_store._0459_", "rxe.context_store._0433_", "rebuffer316", "rebuffer62032",
    "rxe.context_store._0432_", "rxe.context_store._0431_", "rxe.context_store._0430_",
    "rxe.groups[1].state_group._2002_", "rxe.context_store._0429_", "rxe.context_store._0518_",
    "rxe.context_store._0367_", "rxe.context_store._0517_", "rxe.context_store._0366_", "rxe.context_store._0516_",
    "rxe.context_store._0365_", "rxe.context_store._0515_", "rxe.context_store._0364_", "rxe.context_store._0572_",
    "rxe.context_store._0421_", "rxe.context_store._0571_", "rxe.context_store._0420_", "rxe.context_store._0570_",
    "rxe.context_store._0419_", "rxe.context_store._0569_", "rxe.context_store._0418_", "rxe.context_store._0514_",
    "rxe.context_store._0363_", "rxe.context_store._0568_", "rxe.context_store._0417_", "rxe.context_store._0567_",
    "rxe.context_store._0416_", "rxe.context_store._0566_", "rxe.context_store._0415_", "rxe.context_store._0565_",
    "rxe.context_store._0414_", "rxe.context_store._0564_", "rxe.context_store._0413_", "rxe.context_store._0563_",
    "rxe.context_store._0412_", "rxe.context_store._0562_", "rxe.context_store._0411_", "rxe.context_store._0561_",
    "rxe.context_store._0410_", "rxe.context_store._0560_", "rxe.context_store._0409_", "rxe.context_store._0559_",
    "rxe.context_store._0408_", "rxe.context_store._0513_", "rxe.context_store._0362_", "rxe.context_store._0558_",
    "rxe.context_store._0407_", "rxe.context_store._0557_", "rxe.context_store._0406_", "rebuffer48029",
    "rxe.context_store._0508_", "rxe.context_store._0556_", "rxe.context_store._0405_", "rxe.context_store._0555_",
    "rxe.context_store._0404_", "rxe.context_store._0554_", "rxe.context_store._0403_", "rxe.context_store._0553_",
    "rxe.context_store._0402_", "rxe.context_store._0552_", "rxe.context_store._0401_", "rxe.context_store._0551_",
    "rxe.context_store._0400_", "rxe.context_store._0550_", "rxe.context_store._0399_", "rxe.context_store._0549_",
    "rxe.context_store._0398_", "rxe.context_store._0512_", "rxe.context_store._0361_", "rxe.context_store._0548_",
    "rxe.context_store._0397_", "rxe.context_store._0547_", "rxe.context_store._0396_", "rxe.context_store._0546_",
    "rxe.context_store._0395_", "rxe.context_store._0545_", "rxe.context_store._0394_", "rxe.context_store._0544_",
    "rxe.context_store._0393_", "rxe.context_store._0543_", "rxe.context_store._0392_", "rxe.context_store._0542_",
    "rxe.context_store._0391_", "rxe.context_store._0541_", "rxe.context_store._0390_", "rxe.context_store._0507_",
    "rxe.context_store._0540_", "rxe.context_store._0389_", "rxe.context_store._0539_", "rxe.context_store._0388_",
    "rxe.context_store._0511_", "rxe.context_store._0360_", "rxe.context_store._0538_", "rxe.context_store._0387_",
    "rxe.context_store._0537_", "rxe.context_store._0386_", "rxe.context_store._0536_", "rxe.context_store._0385_",
    "rxe.context_store._0535_", "rxe.context_store._0384_", "rxe.context_store._0534_", "rxe.context_store._0383_",
    "rxe.context_store._0499_", "rxe.context_store._0533_", "rxe.context_store._0382_", "rxe.context_store._0498_",
    "rxe.context_store._0532_", "rxe.context_store._0381_", "rxe.context_store._0496_", "rxe.context_store._0531_",
    "rxe.context_store._0380_", "rxe.context_store._0495_", "rxe.context_store._0530_", "rxe.context_store._0379_",
    "rxe.context_store._0494_", "rxe.context_store._0529_", "rxe.context_store._0378_", "rxe.context_store._0493_",
    "rxe.context_store._0492_", "rxe.context_store._0510_", "rxe.context_store._0359_", "rxe.context_store._0528_",
    "rxe.context_store._0377_", "rxe.context_store._0491_", "rxe.context_store._0527_", "rxe.context_store._0376_",
    "rxe.context_store._0490_", "rxe.context_store._0526_", "rxe.context_store._0375_", "rebuffer48398",
    "rxe.context_store._0488_", "rxe.context_store._0525_", "rxe.context_store._0374_", "rxe.context_store._0506_",
    "rxe.context_store._0524_", "rxe.context_store._0373_", "rxe.context_store._0505_", "rxe.context_store._0523_",
    "rxe.context_store._0372_", "remap54857", "remap54856", "rxe.context_store._0522_", "rxe.context_store._0371_",
    "rxe.context_store._0503_", "rxe.context_store._0487_", "rxe.context_store._0521_", "rxe.context_store._0370_",
    "rxe.context_store._0502_", "rxe.context_store._0520_", "rxe.context_store._0369_", "rebuffer20476",
    "rxe.context_store._0501_", "rxe.context_store._0519_", "rxe.context_store._0368_", "rxe.context_store._0500_",
    "rxe.context_store._0497_", "rxe.context_store._0489_", "rxe.context_store._0509_", "rxe.context_store._0358_",
    "rebuffer48399", "rxe.context_store._0485_", "rxe.context_store._0483_", "rxe.context_store._0484_",
    "rxe.context_store._0486_", "rxe.ahb._1325_", "rxe.ahb._1319_", "rxe.ahb._1318_", "rxe.ahb._1317_",
    "rxe.ahb._1324_", "rxe.ahb._1323_", "rxe.ahb._1322_", "rxe.ahb._1330_", "rxe.ahb._1328_", "rxe.ahb._1327_",
    "rxe.ahb._1068_", "rxe.ahb._1069_", "rxe.ahb._1329_", "rxe.ahb._1321_", "rxe.ahb._1233_", "rxe.ahb._1232_",
    "rxe.ahb._1231_", "rxe.ahb._1230_", "rxe.ahb._1229_", "rxe.ahb._1227_", "rxe.ahb._1065_", "rxe.ahb._1228_",
    "rxe.symbol._0267_", "rxe.symbol._0269_", "rxe.symbol._0270_", "rxe.symbol._0137_", "remap48519", "remap48518",
    "rebuffer45142",
]
reason = "the six flops are new registers of the change (eco/flow_clear.patch) and so new sinks of the clock tree, and the swept cells are gates of the start layout that the change leaves without a load, which the ECO removes"

# no cell of the frozen layout may move: the ECO places its cells in gaps with every start cell locked
[[goal]]
figure = "cells_moved"
max = 0

# the fan-in cones of the changed registers in the patched synthesis hold 599 cells with the six new flops, counted
# by the ECO's cone stage before placement; the rest allows for repair buffers and resized copies, about a fifth more
[[goal]]
figure = "cells_added"
max = 750
