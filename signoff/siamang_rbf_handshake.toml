include = "signoff/siamang_rbf.limits.toml"
design = "build/handshake/src/design.json"

# Every step gets four times its default time, so that the RTL comparison
# proves the focus, interpolation and adder-tree registers.
patience = 4

# FILES
[files]
synth = "build/handshake/syn/siamang_rbf.v"
def = "build/pnr_handshake/final.def"
gds = "build/pnr_handshake/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT DRIVERS, LOADS AND TEST BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_regs.acknowledge_toggle"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-stage synchronizer; the registers keep their release 1.0 names"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data", "u_regs.response_data", "u_regs.response_error"]
reason = "access words held steady while the request or acknowledge that qualifies them is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 32 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where the scan chain passes from the apb_clk domain to the clk domain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["psum_out_beam[2]"]
reason = "beam tags run from 0 to NUM_BEAMS - 1 = 3, so the top bit of the 3-bit tag is always 0"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "no register is wider than 16 bits, TDATA bits 63:61 are unused by the stream format, and the slave takes an access in its setup phase, so it needs no apb_penable"

# FROZEN
# The except list is written by scripts/handshake_frozen.py from the change
# report of the ECO stage.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_054499_", "_054501_", "_054502_", "_054503_", "_054504_", "_054505_", "_054509_", "_054510_",
  "_054511_", "_054512_", "_054516_", "_054517_", "_054518_", "_054519_", "_054520_", "_054521_",
  "_054522_", "_054523_", "_054524_", "_054525_", "_054534_", "_054535_", "_054536_", "_054537_",
  "_054538_", "_054539_", "_054540_", "_054541_", "_054542_", "_054543_", "_054544_", "_054545_",
  "_054546_", "_054547_", "_054548_", "_054549_", "_054550_", "_054551_", "_054552_", "_054553_",
  "_054554_", "_054555_", "_054556_", "_054557_", "_054558_", "_054559_", "_054560_", "_054561_",
  "_054562_", "_054563_", "_054564_", "_054565_", "_054566_", "_054567_", "_054568_", "_054569_",
  "_054570_", "_054571_", "_054572_", "_054573_", "_054574_", "_054575_", "_054576_", "_054577_",
  "_054578_", "_054579_", "_054580_", "_054581_", "_054582_", "_054583_", "_054584_", "_054585_",
  "_054586_", "_054589_", "_054590_", "_054593_", "_054594_", "_054595_", "_054596_", "_054597_",
  "_054598_", "_054599_", "_054600_", "_054601_", "_054602_", "_054603_", "_054604_", "_054605_",
  "_054606_", "_054607_", "_054608_", "_054609_", "_054610_", "_054611_", "_054612_", "_054613_",
  "_054614_", "_054615_", "_054616_", "_054617_", "_054618_", "_054619_", "_054620_", "_054621_",
  "_054622_", "_054623_", "_054624_", "_054625_", "_054626_", "_054627_", "_054628_", "_054629_",
  "_054630_", "_054631_", "_054632_", "_054633_", "_054634_", "_054635_", "_054636_", "_054637_",
  "_054638_", "_054639_", "_054640_", "_054641_", "_054642_", "_054643_", "_054644_", "_054645_",
  "_054646_", "_054647_", "_054648_", "_054649_", "_054650_", "_054651_", "_054652_", "_054653_",
  "_054654_", "_054655_", "_054656_", "_054657_", "_054658_", "_054659_", "_054660_", "_054661_",
  "_054662_", "_054663_", "_054664_", "_054665_", "_054666_", "_054667_", "_054668_", "_054669_",
  "_054670_", "_054671_", "_054672_", "_054673_", "_054674_", "_054675_", "_054676_", "_054677_",
  "_055970_", "_055992_", "_056396_", "_056477_", "_056712_", "_056713_", "_056714_", "_056715_",
  "_056716_", "_056717_", "_056718_", "_056719_", "_056720_", "_056721_", "_056722_", "_056723_",
  "_056724_", "_056725_", "_056726_", "_056727_", "_056728_", "_056729_", "_056730_", "_056731_",
  "_056732_", "_056733_", "_056734_", "_056735_", "_056736_", "_056737_", "_056738_", "_056739_",
  "_056804_", "_056805_", "_056806_", "_056807_", "_056808_", "_056809_", "_056810_", "_056811_",
  "_056812_", "_056813_", "_056814_", "_056815_", "_056816_", "_056817_", "_056818_", "_056819_",
  "_056820_", "_056821_", "_056822_", "_056823_", "_056824_", "_056825_", "_056826_", "_056827_",
  "_056828_", "_056829_", "_056830_", "_056831_", "_056832_", "_056833_", "_056834_", "_056835_",
  "_056836_", "_056837_", "_056838_", "_056839_", "_056840_", "_056841_", "_056842_", "_056843_",
  "_056844_", "_056845_", "_056846_", "_056847_", "_056848_", "_056849_", "_056850_", "_056851_",
  "_056852_", "_056853_", "_056854_", "_056855_", "_056856_", "_056857_", "_056858_", "_056859_",
  "_056860_", "_056861_", "_056862_", "_056863_", "_056864_", "_056865_", "_056866_", "_056867_",
  "_056868_", "_056869_", "_056870_", "_056871_", "_056872_", "_056873_", "_056874_", "_056875_",
  "_056876_", "_056877_", "_056878_", "_056879_", "_056880_", "_056881_", "_056882_", "_056883_",
  "_056884_", "_056885_", "_056886_", "_056887_", "_056888_", "_056889_", "_056890_", "_056891_",
  "_056892_", "_056893_", "_056894_", "_056895_", "_056896_", "_056897_", "_056898_", "_056899_",
  "_056900_", "_056901_", "_056902_", "_056903_", "_056904_", "_056905_", "_056906_", "_056907_",
  "_056908_", "_056909_", "_056910_", "_056911_", "_056912_", "_056913_", "_056914_", "_056915_",
  "_056916_", "_056917_", "_056918_", "_056919_", "_056920_", "_056921_", "_056922_", "_056923_",
  "_056924_", "_056925_", "_056926_", "_056927_", "_056928_", "_056929_", "_056930_", "_056931_",
  "_056932_", "_056933_", "_056934_", "_056935_", "_056936_", "_056937_", "_056938_", "_056939_",
  "_056940_", "_056941_", "_056942_", "_056943_", "_056944_", "_056945_", "_056946_", "_056947_",
  "_056948_", "_056949_", "_056950_", "_056951_", "_056952_", "_056953_", "_056954_", "_056955_",
  "_056956_", "_056957_", "_056958_", "_056959_", "_056960_", "_056961_", "_056962_", "_056963_",
  "_056964_", "_056965_", "_057039_", "_057307_", "_057588_", "_057589_", "_057590_", "_057591_",
  "_057592_", "_057593_", "_057594_", "_057595_", "_057596_", "_057597_", "_057598_", "_057599_",
  "_057600_", "_057601_", "_057602_", "_057603_", "_057604_", "_057605_", "_057606_", "_057607_",
  "_057608_", "_057609_", "_057610_", "_057611_", "_057612_", "_057613_", "_057614_", "_057615_",
  "_057616_", "_057617_", "_057618_", "_057619_", "_057620_", "_057621_", "_057622_", "_057623_",
  "_057624_", "_057625_", "_057626_", "_057627_", "_057628_", "_057629_", "_057630_", "_057631_",
  "_057632_", "_057633_", "_057634_", "_057635_", "_059348_", "_059350_", "_059354_", "_059355_",
  "_059356_", "_059357_", "_059358_", "_059359_", "_059360_", "_059361_", "_059362_", "_059363_",
  "_059364_", "_059365_", "_059366_", "_059367_", "_059368_", "_059369_", "_059370_", "_059371_",
  "_059372_", "_059374_", "_059377_", "_059378_", "_059379_", "_059380_", "_059381_", "_059382_",
  "_059383_", "_059384_", "_059385_", "_059386_", "_059387_", "_059388_", "_059389_", "_059390_",
  "_059391_", "_059392_", "_059393_", "_059394_", "_059395_", "_059396_", "_059397_", "_059398_",
  "_059399_", "_059400_", "_059401_", "_059402_", "_059403_", "_059404_", "_059405_", "_059406_",
  "_059407_", "_059408_", "_059410_", "_059411_", "_059412_", "_059413_", "_059414_", "_059415_",
  "_059416_", "_059417_", "_059418_", "_059419_", "_059420_", "_059423_", "_059424_", "_059475_",
  "_059478_", "_059479_", "_059494_", "_059495_", "_059496_", "_059497_", "_059498_", "_059499_",
  "_059500_", "_059501_", "_059502_", "_059503_", "_059509_", "_059510_", "_059511_", "_059512_",
  "_059513_", "_059514_", "_059515_", "_059516_", "_059517_", "_059518_", "_059519_", "_059520_",
  "_059521_", "_059522_", "_059523_", "_059524_", "_059525_", "_059526_", "_059527_", "_059528_",
  "_059529_", "_059530_", "_059531_", "_059533_", "_059534_", "_059535_", "_059536_", "_059537_",
  "_059538_", "_059539_", "_059540_", "_059541_", "_059542_", "_059543_", "_059545_", "_059546_",
  "_059549_", "_059550_", "_059551_", "_059552_", "_059553_", "_059554_", "_059555_", "_059556_",
  "_059557_", "_059558_", "_059559_", "_059565_", "_059566_", "_059567_", "_059568_", "_059569_",
  "_059570_", "_059571_", "_059572_", "_059573_", "_059574_", "_059575_", "_059576_", "_059577_",
  "_059578_", "_059579_", "_059580_", "_059581_", "_059582_", "_059583_", "_059584_", "_059585_",
  "_059586_", "_059587_", "_059588_", "_059589_", "_059590_", "_059591_", "_059608_", "_059609_",
  "_059610_", "_059611_", "_059612_", "_059613_", "_059614_", "_059615_", "_059616_", "_059617_",
  "_059618_", "_059619_", "_059620_", "_059621_", "_059622_", "_059623_", "_059624_", "_059625_",
  "_059626_", "_059627_", "_059628_", "_059629_", "_059630_", "_059631_", "_059632_", "_059633_",
  "_059634_", "_059635_", "_059636_", "_059637_", "_059638_", "_059639_", "_059640_", "_059641_",
  "_059642_", "_059643_", "_059644_", "_059645_", "_059646_", "_059647_", "_059648_", "_059649_",
  "_059650_", "_059651_", "_059652_", "_059653_", "_059654_", "_080050_", "_080051_", "_080052_",
  "_083400_", "_083401_", "_083402_", "_083403_", "_083404_", "_083535_", "_083536_", "_083537_",
  "_083538_", "_083539_", "_083540_", "_083541_", "_083542_", "_083543_", "_083544_", "_083545_",
  "_083546_", "_083547_", "_083548_", "_083549_", "_083550_", "_083551_", "_083552_", "_083553_",
  "_083554_", "_083555_", "_083556_", "_083557_", "_083558_", "_083559_", "_083560_", "_083561_",
  "_083562_", "_083563_", "_083564_", "_083565_", "_083566_", "_083567_", "_083568_", "_083569_",
  "_083570_", "_083571_", "_083572_", "_083573_", "_083574_", "_083575_", "_083576_", "_083577_",
  "_083578_", "_083579_", "_083580_", "_083581_", "_083582_", "_083583_", "_083584_", "_083585_",
  "_083586_", "_083587_", "_083588_", "_083589_", "_083590_", "_083591_", "_085796_", "_085797_",
  "_085798_", "_085799_", "_085804_", "_085805_", "_085817_", "_085818_", "_085831_", "_086049_",
  "_086050_", "_086051_", "_086312_", "_086313_", "_086314_", "_086315_", "_086316_", "hold3468",
  "hold3469", "hold3470", "hold3471", "hold3472", "hold3473", "hold3479", "hold3480", "hold3481",
  "hold3482", "hold3483", "hold3484", "hold3485", "hold3486", "hold3487", "hold3491", "hold3492",
  "hold3493", "hold3494", "hold3495", "hold3496", "hold3497", "hold3498", "hold3499", "hold3500",
  "hold3501", "hold3502", "hold3503", "hold3504", "hold3505", "hold3506", "hold3507", "hold3508",
  "hold3509", "hold3510", "hold3511", "hold3512", "hold3513", "hold3514", "hold3515", "hold3516",
  "hold3517", "hold3518", "hold3519", "hold3520", "hold3521", "hold3522", "hold3523", "hold3524",
  "hold3525", "hold3526", "hold3527", "hold3528", "hold3529", "hold3530", "hold3531", "hold3533",
  "hold3534", "hold3535", "hold3536", "hold3537", "hold3538", "hold3539", "hold3540", "hold3541",
  "hold3542", "hold3543", "hold3544", "hold3545", "hold3546", "hold3547", "hold3548", "hold3549",
  "hold3550", "hold3551", "hold3552", "hold3553", "hold3554", "hold3555", "hold3556", "hold3557",
  "hold3558", "hold3559", "hold3560", "hold3561", "hold3562", "hold3563", "hold3564", "hold3592",
  "hold3594", "hold3595", "hold3596", "hold3597", "hold3598", "hold3599", "hold3600", "hold3643",
  "rebuffer1277", "rebuffer1279", "rebuffer1280", "rebuffer1281", "rebuffer1282", "rebuffer1283", "rebuffer1284", "rebuffer1285",
  "rebuffer1286", "rebuffer1287", "rebuffer1330", "rebuffer1331", "rebuffer1332", "rebuffer1333", "rebuffer1334", "rebuffer1370",
  "rebuffer1372", "rebuffer1373", "rebuffer1577", "rebuffer1586", "rebuffer1595", "rebuffer2424", "rebuffer2425", "rebuffer2464",
  "rebuffer2465", "rebuffer247", "rebuffer3179", "rebuffer3180", "rebuffer672", "rebuffer710", "rebuffer711", "rebuffer721",
  "rebuffer722", "rebuffer724", "rebuffer795", "rebuffer796", "rebuffer798", "rebuffer799", "rebuffer800", "rebuffer802",
  "rebuffer804", "rebuffer806", "rebuffer808", "rebuffer809", "rebuffer810", "rebuffer811", "rebuffer93", "rebuffer943",
  "remap2862", "remap2863", "remap2864",
]
reason = "cells of the old fan-in cones of the changed registers, which drive nothing once the new cones are in and are removed"

# ECO BOUNDS
# The 902 cone cells, as many hold buffers as the old cones held (97), and
# 10% of the cone cells for other repairs; at most the 904 cells of the old
# cones; the new cells' nets and the neighbours that the router moves,
# about three times as many.
[[goal]]
figure = "cells_added"
max = 1089

[[goal]]
figure = "cells_removed"
max = 904

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
