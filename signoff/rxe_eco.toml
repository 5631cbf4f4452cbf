include = "signoff/rxe_eco.limits.toml"
design = "designs/rxe_eco.json"

[files]
synth = "build/rxe_eco/synth.v"
def = "build/rxe_eco/fill.def"
gds = "build/rxe_eco/rxe_eco.gds"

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
to = ["ahb.tail_pending*"]
modes = ["func"]
reason = "the raw hresetn pin qualifies ahb.tail_pending, which marks an address phase held in the reset tail: a master released by the same pin presents that phase only after the pin has risen, the synchronizer shows the pin high only from the third edge, and the first two edges of the tail need the pin itself; the constraints' maximum delay of 1,000 ps from the pin covers the path (design review finding E4)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter their domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["ahb.request$*", "regs.acknowledge$*", "regs.busy$*", "core_reset_sync.reset$*"]
reason = "request and acknowledge of the four-phase register handshake, the core's busy level and its reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb.request_address*", "ahb.request_write*", "ahb.request_data*", "ahb.table_data*", "regs.read_data*"]
reason = "address, direction and data of a register access, held stable from before the request until after the acknowledge"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite sideband inputs that this slave does not use, and IDLE and BUSY differ from NONSEQ and SEQ in htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the register map decodes haddr[11:0], and the upper address bits select the slave in the fabric's decoder"

# the ECO leaves the layout of rxe (run r15) as it is and only adds the change
[frozen]
start = "build/rxe/fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "ahb.tail_pending*", "ahb.phase_core_target*", "ahb.phase_format_error*",
    "regs.cmd_kind[2]*", "ingress.fs_kind[2]*", "ingress.lk_kind[2]*",
    # swept cells, written by eco/frozen_except.py from build/rxe_eco/eco_swept.txt
    "ahb._0695_", "ahb._0694_", "ahb._0693_", "ahb._0690_", "ahb._0685_", "ahb._0667_", "ahb._0666_", "ahb._0665_",
    "symbol._0013_", "groups[2].state_group._4090_", "groups[1].state_group._4124_", "rebuffer34523", "rebuffer34522",
    "groups[0].state_group._4118_", "regs._1630_", "regs._1628_", "rebuffer8529", "regs._1626_", "regs._1624_",
    "regs._1622_", "regs._2607_", "rebuffer36784", "regs._1620_", "regs._1618_", "regs._1616_", "regs._1614_",
    "regs._1612_", "regs._1610_", "regs._1608_", "regs._1606_", "regs._1634_", "regs._1633_", "regs._1632_",
    "regs._1365_", "regs._1363_", "rebuffer8494", "regs._1361_", "rebuffer8493", "regs._1783_", "regs._1644_",
    "regs._1895_", "regs._1894_", "regs._1893_", "rebuffer942", "regs._1892_", "regs._1891_", "regs._1890_",
    "regs._1889_", "rebuffer8547", "regs._1888_", "regs._1887_", "regs._1886_", "regs._1781_", "regs._1885_",
    "regs._1884_", "regs._1883_", "regs._1722_", "regs._1882_", "regs._1881_", "regs._1880_", "regs._1879_",
    "regs._1878_", "regs._1877_", "regs._1876_", "regs._1779_", "regs._1875_", "regs._1874_", "regs._1873_",
    "regs._1872_", "regs._1871_", "regs._1870_", "regs._1709_", "regs._1869_", "regs._1868_", "regs._1867_",
    "regs._1866_", "regs._1777_", "regs._1641_", "regs._1865_", "rebuffer8543", "regs._1864_", "regs._1863_",
    "regs._1862_", "rebuffer8542", "regs._1861_", "regs._1860_", "regs._1859_", "regs._1858_", "rebuffer8410",
    "regs._1857_", "rebuffer8541", "regs._1856_", "regs._1775_", "regs._1855_", "regs._1854_", "regs._1853_",
    "rebuffer853", "regs._1852_", "regs._1851_", "regs._1850_", "regs._1849_", "regs._1848_", "regs._1847_",
    "regs._1846_", "rebuffer8539", "regs._1773_", "regs._1845_", "rebuffer8538", "regs._1844_", "regs._1843_",
    "rebuffer8536", "regs._1842_", "regs._1841_", "regs._1840_", "regs._1679_", "regs._1839_", "rebuffer8535",
    "regs._1838_", "rebuffer818", "regs._1837_", "regs._1836_", "regs._1771_", "rebuffer742", "regs._1835_",
    "regs._1834_", "regs._1833_", "regs._1832_", "regs._1831_", "regs._1830_", "rebuffer8534", "regs._1829_",
    "regs._1828_", "rebuffer8533", "regs._1827_", "regs._1825_", "regs._1665_", "regs._1769_", "regs._1637_",
    "regs._1823_", "regs._1664_", "regs._1821_", "regs._1819_", "regs._1817_", "regs._1815_", "regs._1813_",
    "regs._1659_", "regs._1811_", "regs._1658_", "regs._1809_", "regs._1657_", "regs._1807_", "regs._1805_",
    "regs._1767_", "regs._1803_", "regs._1654_", "regs._1801_", "regs._1653_", "regs._1799_", "regs._1652_",
    "regs._1797_", "rebuffer767", "regs._1795_", "regs._1793_", "regs._1791_", "regs._1648_", "regs._1789_",
    "regs._1923_", "regs._1922_", "regs._1921_", "regs._1920_", "regs._1919_", "regs._1918_", "regs._1757_",
    "regs._1917_", "regs._1916_", "regs._1787_", "regs._1646_", "regs._1915_", "rebuffer994", "regs._1914_",
    "regs._1913_", "rebuffer989", "regs._1912_", "regs._1911_", "regs._1910_", "regs._1909_", "rebuffer981",
    "regs._1908_", "regs._1907_", "regs._1906_", "rebuffer10914", "regs._1785_", "regs._1905_", "regs._1904_",
    "regs._1903_", "regs._1902_", "rebuffer12138", "regs._1901_", "regs._1900_", "regs._1899_", "rebuffer34675",
    "rebuffer7328", "rebuffer10820", "regs._1898_", "regs._1897_", "rebuffer7331", "regs._1896_", "regs._1765_",
    "load_slew28889", "regs._2611_", "rebuffer10863", "rebuffer7326", "regs._1358_", "regs._1357_", "regs._1354_",
    "regs._1348_", "remap37734", "rebuffer37973", "rebuffer36803", "rebuffer37972", "context_store._0388_",
    "remap37694", "context_store._0386_", "context_store._0385_", "context_store._0368_", "context_store._0367_",
    "context_store._0363_", "context_store._0358_", "context_store._0354_", "remap37693", "context_store._0392_",
    "rebuffer36822", "context_store._0391_", "rebuffer37977", "context_store._0390_", "context_store._0338_",
    "context_store._0337_", "context_store._0439_", "context_store._0438_", "context_store._0436_",
    "context_store._0435_", "context_store._0432_", "context_store._0431_", "context_store._0429_",
    "context_store._0428_", "context_store._0556_", "context_store._0555_", "context_store._0554_",
    "context_store._0553_", "context_store._0552_", "context_store._0551_", "context_store._0550_",
    "context_store._0549_", "context_store._0426_", "context_store._0425_", "context_store._0548_",
    "context_store._0547_", "context_store._0546_", "context_store._0545_", "context_store._0544_",
    "context_store._0543_", "context_store._0542_", "context_store._0541_", "context_store._0540_",
    "context_store._0539_", "context_store._0538_", "context_store._0537_", "context_store._0536_",
    "context_store._0535_", "context_store._0534_", "context_store._0533_", "context_store._0532_",
    "context_store._0531_", "context_store._0530_", "context_store._0529_", "context_store._0423_",
    "context_store._0422_", "context_store._0528_", "context_store._0527_", "context_store._0526_",
    "context_store._0525_", "context_store._0524_", "context_store._0523_", "context_store._0522_",
    "context_store._0521_", "context_store._0520_", "context_store._0519_", "context_store._0518_",
    "context_store._0517_", "context_store._0516_", "context_store._0515_", "context_store._0514_",
    "context_store._0513_", "context_store._0512_", "context_store._0511_", "context_store._0510_",
    "context_store._0509_", "context_store._0508_", "context_store._0419_", "context_store._0418_",
    "context_store._0507_", "context_store._0506_", "context_store._0505_", "context_store._0504_",
    "context_store._0503_", "context_store._0502_", "context_store._0501_", "context_store._0500_",
    "context_store._0499_", "context_store._0498_", "context_store._0497_", "context_store._0496_",
    "context_store._0495_", "context_store._0494_", "context_store._0493_", "context_store._0492_",
    "context_store._0491_", "context_store._0490_", "context_store._0489_", "context_store._0488_",
    "context_store._0487_", "context_store._0416_", "context_store._0415_", "context_store._0486_",
    "context_store._0485_", "context_store._0484_", "context_store._0483_", "context_store._0482_",
    "context_store._0481_", "context_store._0480_", "context_store._0479_", "context_store._0478_",
    "context_store._0477_", "context_store._0437_", "context_store._0476_", "context_store._0475_",
    "context_store._0434_", "context_store._0474_", "context_store._0473_", "context_store._0430_",
    "context_store._0472_", "context_store._0471_", "context_store._0427_", "context_store._0470_",
    "context_store._0469_", "context_store._0424_", "context_store._0468_", "context_store._0467_",
    "context_store._0421_", "context_store._0420_", "context_store._0412_", "context_store._0411_",
    "context_store._0466_", "context_store._0465_", "context_store._0417_", "context_store._0464_",
    "context_store._0463_", "context_store._0414_", "context_store._0462_", "context_store._0461_",
    "context_store._0410_", "context_store._0460_", "context_store._0459_", "context_store._0458_",
    "context_store._0457_", "context_store._0456_", "context_store._0455_", "context_store._0454_",
    "context_store._0453_", "context_store._0452_", "context_store._0451_", "context_store._0450_",
    "context_store._0449_", "context_store._0409_", "context_store._0448_", "context_store._0447_",
    "context_store._0446_", "context_store._0445_", "context_store._0444_", "rebuffer7017", "context_store._0443_",
    "context_store._0442_", "context_store._0441_", "rebuffer7019", "context_store._0440_", "context_store._0433_",
    "context_store._0413_", "context_store._0408_", "context_store._0407_", "rebuffer7015", "rebuffer34034",
    "context_store._0406_", "context_store._0405_", "context_store._0403_", "context_store._0401_", "ahb._1254_",
    "ahb._1253_", "ahb._1252_", "ahb._1251_", "rebuffer10410", "ahb._1250_", "ahb._1245_", "ahb._1259_", "ahb._1265_",
    "ahb._1260_", "rebuffer1300", "ahb._1258_", "ahb._1264_", "ahb._1244_", "ahb._1243_", "ahb._1242_", "ahb._1240_",
    "remap40067", "remap40066", "symbol._0011_", "symbol._0012_", "symbol._0008_", "remap39952", "remap37647",
]
reason = "the six flops are new registers of the change (eco/flow_clear.patch) and so new sinks of the clock tree, and the swept cells are gates of the start layout that the change leaves without a load, which the ECO removes"

# no cell of the frozen layout may move: the ECO places its cells in gaps with every start cell locked
[[goal]]
figure = "cells_moved"
max = 0

# the fan-in cones of the changed registers in the patched synthesis hold 563 cells with the six new flops, counted
# by the ECO's cone stage before placement; the rest allows for repair buffers and resized copies, about a fifth more
[[goal]]
figure = "cells_added"
max = 700
