include = "signoff/shadow_sampler.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/shadow_sampler.v"
def = "build/eco/layout/final/6_final.def"
gds = "build/eco/layout/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shadow_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadow_sampler_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after the first placement and ordered by clock-tree leaf after the tree is built"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_commit.commit_acknowledge"]
reason = "commit request and acknowledge, single bits through two-flop synchronizers (Shadow sampler specification, Crossing bounds)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_stage0", "u_core_reset.u_stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer (Shadow sampler specification, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_stage0", "u_ring_reset.u_stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer (Shadow sampler specification, Clocks, resets and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging"]
to = ["u_commit.pending"]
reason = "staging is stable from a ring cycle before the request rises until the acknowledge drops, and pending loads only in the cycle after the synchronized request rises (Shadow sampler specification, Commit and Crossing bounds)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_compare"]
to = ["u_commit.pending_compare"]
reason = "the compare bits are staged, committed and applied with the rest of the configuration, so they are stable from a ring cycle before the request rises until the acknowledge drops, and pending_compare loads only in the cycle after the synchronized request rises (Shadow sampler specification, Commit and Crossing bounds)"

[[allow]]
what = "constant_output"
names = ["miss_data[18]", "miss_data[19]", "miss_data[20]", "miss_data[21]", "miss_data[22]", "miss_data[23]", "miss_data[24]", "miss_data[25]", "miss_data[26]", "miss_data[27]", "miss_data[28]", "miss_data[29]", "miss_data[30]", "miss_data[31]"]
reason = "the miss request format holds bits 31 to 18 at zero (Shadow sampler interface, Words)"

[power]
workload = "test=workload"

# Release 1.0's routed block, changed only by the cones of the new compare direction
[frozen]
start = "build/layout/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the patch adds the compare registers, which are new sinks of the clock tree, and removes the gates that only the old cones of the lit registers read; its other new cells (eco_*) change no cell of the start, and filler cells are not compared"
except = [
  "g_lane[0].u_front.u_footprint_setup.fp_compare[0]$_DFF_P_", "g_lane[0].u_front.u_footprint_setup.fp_compare[1]$_DFF_P_",
  "g_lane[1].u_front.u_footprint_setup.fp_compare[0]$_DFF_P_", "g_lane[1].u_front.u_footprint_setup.fp_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rd_compare[0]$_DFF_P_", "u_back.g_lane[0].u_crossbar.rd_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.rdq_compare[0]$_DFF_P_", "u_back.g_lane[0].u_crossbar.rdq_compare[1]$_DFF_P_",
  "u_back.g_lane[0].u_crossbar.xbar_compare[0]$_DFF_P_", "u_back.g_lane[0].u_crossbar.xbar_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rd_compare[0]$_DFF_P_", "u_back.g_lane[1].u_crossbar.rd_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.rdq_compare[0]$_DFF_P_", "u_back.g_lane[1].u_crossbar.rdq_compare[1]$_DFF_P_",
  "u_back.g_lane[1].u_crossbar.xbar_compare[0]$_DFF_P_", "u_back.g_lane[1].u_crossbar.xbar_compare[1]$_DFF_P_",
  "u_back.g_tag[0].u_lookup.compare[0]$_DFF_P_", "u_back.g_tag[0].u_lookup.compare[1]$_DFF_P_",
  "u_back.g_tag[1].u_lookup.compare[0]$_DFF_P_", "u_back.g_tag[1].u_lookup.compare[1]$_DFF_P_",
  "u_back.u_scheduler.g_lane[0].entry_compare[0]$_DFF_P_", "u_back.u_scheduler.g_lane[0].entry_compare[1]$_DFF_P_",
  "u_back.u_scheduler.g_lane[1].entry_compare[0]$_DFF_P_", "u_back.u_scheduler.g_lane[1].entry_compare[1]$_DFF_P_",
  "u_commit.active_compare[0]$_SDFFE_PP0P_", "u_commit.active_compare[1]$_SDFFE_PP0P_",
  "u_commit.active_compare[2]$_SDFFE_PP0P_", "u_commit.active_compare[3]$_SDFFE_PP0P_",
  "u_commit.pending_compare[0]$_SDFFE_PP0P_", "u_commit.pending_compare[1]$_SDFFE_PP0P_",
  "u_commit.pending_compare[2]$_SDFFE_PP0P_", "u_commit.pending_compare[3]$_SDFFE_PP0P_",
  "u_ring_node.staging_compare[0]$_DFFE_PP_", "u_ring_node.staging_compare[1]$_DFFE_PP_",
  "u_ring_node.staging_compare[2]$_DFFE_PP_", "u_ring_node.staging_compare[3]$_DFFE_PP_",
  "_65416_", "_65418_", "_65419_", "_65420_", "_65421_", "_65422_",
  "_65423_", "_65424_", "_65425_", "_65426_", "_65427_", "_65428_",
  "_65429_", "_65430_", "_65431_", "_65432_", "_65433_", "_65434_",
  "_65435_", "_65436_", "_65437_", "_65438_", "_65439_", "_65440_",
  "_65441_", "_65442_", "_65443_", "_65444_", "_65445_", "_65446_",
  "_65447_", "_65448_", "_65449_", "_65450_", "_65451_", "_65452_",
  "_65453_", "_65454_", "_65455_", "_65456_", "_65457_", "_65458_",
  "_65459_", "_65460_", "_65461_", "_65462_", "_65463_", "_65464_",
  "_65465_", "_65466_", "_65467_", "_65468_", "_65469_", "_65470_",
  "_65471_", "_65472_", "_65473_", "_65474_", "_65475_", "_65476_",
  "_65477_", "_65478_", "_65479_", "_65480_", "_65481_", "_65482_",
  "_65483_", "_65484_", "_65485_", "_65486_", "_65487_", "_65488_",
  "_65489_", "_65490_", "_65491_", "_65492_", "_65493_", "_65494_",
  "_65495_", "_65496_", "_65497_", "_65498_", "_65499_", "_65500_",
  "_65501_", "_65502_", "_65503_", "_65504_", "_65505_", "_65506_",
  "_65507_", "_65508_", "_65509_", "_65510_", "_65511_", "_65512_",
  "_65513_", "_65514_", "_65515_", "_65516_", "_65517_", "_65518_",
  "_65519_", "_65520_", "_65521_", "_65522_", "_65523_", "_65524_",
  "_65525_", "_65526_", "_65527_", "_65528_", "_65529_", "_65530_",
  "_65531_", "_65532_", "_65533_", "_65534_", "_65535_", "_65536_",
  "_65537_", "_65538_", "_65539_", "_65540_", "_65541_", "_65542_",
  "_65543_", "_65544_", "_65545_", "_65546_", "_65547_", "_65548_",
  "_65549_", "_65550_", "_65551_", "_65552_", "_65553_", "_65554_",
  "_65555_", "_65556_", "_65557_", "_65558_", "_65559_", "_65560_",
  "_65561_", "_65562_", "_65563_", "_65564_", "_65565_", "_65566_",
  "_65567_", "_65568_", "_65569_", "_65570_", "_65571_", "_65572_",
  "_65573_", "_65574_", "_65575_", "_65576_", "_65577_", "_65578_",
  "_65579_", "_65580_", "_65581_", "_65582_", "_65583_", "_65584_",
  "_65585_", "_65586_", "_65587_", "_65588_", "_65589_", "_65590_",
  "_65591_", "_65592_", "_65593_", "_65594_", "_65595_", "_65596_",
  "_65597_", "_65598_", "_65599_", "_65600_", "_65601_", "_65602_",
  "_65603_", "_65604_", "_65605_", "_65606_", "_65607_", "_65608_",
  "_65609_", "_65610_", "_65611_", "_65612_", "_65613_", "_65614_",
  "_65615_", "_65616_", "_65617_", "_65618_", "_65619_", "_65620_",
  "_65621_", "_65622_", "_65623_", "_65624_", "_65625_", "_65626_",
  "_65627_", "_65628_", "_65629_", "_65630_", "_65631_", "_65632_",
  "_65633_", "_65634_", "_65635_", "_65636_", "_65637_", "_65638_",
  "_65639_", "_65640_", "_65641_", "_65642_", "_65643_", "_65644_",
  "_65645_", "_65646_", "_65647_", "_65648_", "_65649_", "_65650_",
  "_65651_", "_65652_", "_65653_", "_65654_", "_65655_", "_65656_",
  "_65657_", "_65658_", "_65659_", "_65660_", "_65661_", "_65662_",
  "_65663_", "_65664_", "_65665_", "_65666_", "_65667_", "_65668_",
  "_65669_", "_65670_", "_65671_", "_65672_", "_65673_", "_65674_",
  "_65675_", "_65676_", "_65677_", "_65678_", "_65679_", "_65680_",
  "_65681_", "_65682_", "_65683_", "_65684_", "_65685_", "_65686_",
  "_65687_", "_65688_", "_65689_", "_65690_", "_65691_", "_65692_",
  "_65693_", "_65694_", "_65695_", "_65696_", "_65697_", "_65698_",
  "_65699_", "_65700_", "_65701_", "_65702_", "_65703_", "_65704_",
  "_65705_", "_65706_", "_65707_", "_65708_", "_65709_", "_65710_",
  "_65711_", "_65712_", "_65713_", "_65714_", "_65715_", "_65716_",
  "_65717_", "_65718_", "_65719_", "_65720_", "_65721_", "_65722_",
  "_65723_", "_65724_", "_65725_", "_65726_", "_65727_", "_65728_",
  "_65729_", "_65730_", "_65731_", "_65732_", "_65733_", "_65734_",
  "_65735_", "_65736_", "_65737_", "_65738_", "_65739_", "_65740_",
  "_65741_", "_65742_", "_65743_", "_65744_", "_65745_", "_65746_",
  "_65747_", "_65748_", "_65749_", "_65750_", "_65751_", "_65752_",
  "_65753_", "_65754_", "_65755_", "_65756_", "_65757_", "_65758_",
  "_65759_", "_65760_", "_65761_", "_65762_", "_65763_", "_65764_",
  "_65765_", "_65766_", "_65767_", "_65768_", "_65769_", "_65770_",
  "_65771_", "_65772_", "_65773_", "_65774_", "_65775_", "_65776_",
  "_65777_", "_65778_", "_65779_", "_65780_", "_65781_", "_65782_",
  "_65783_", "_65784_", "_65785_", "_65786_", "_65787_", "_65788_",
  "_65789_", "_65790_", "_65791_", "_65792_", "_65793_", "_65794_",
  "_65795_", "_65796_", "_65797_", "_65798_", "_65799_", "_65800_",
  "_65801_", "_65802_", "_65803_", "_65804_", "_65805_", "_65806_",
  "_65807_", "_65808_", "_65809_", "_65810_", "_65811_", "_65812_",
  "_65813_", "_65814_", "_65815_", "_65816_", "_65817_", "_65818_",
  "_65819_", "_65820_", "_65821_", "_65822_", "_65823_", "_65824_",
  "_65825_", "_65826_", "_65827_", "_65828_", "_65829_", "_65830_",
  "_65831_", "_65832_", "_65833_", "_65834_", "_65835_", "_65836_",
  "_65837_", "_65838_", "_65839_", "_65840_", "_65841_", "_65842_",
  "_65843_", "_65844_", "_65845_", "_65846_", "_65847_", "_65848_",
  "_65849_", "_65850_", "_65851_", "_65852_", "_65853_", "_65854_",
  "_65855_", "_65856_", "_65857_", "_65858_", "_65859_", "_65860_",
  "_65861_", "_65862_", "_65863_", "_65864_", "_65865_", "_65866_",
  "_65867_", "_65868_", "_65869_", "_65870_", "_65871_", "_65872_",
  "_65873_", "_65874_", "_65875_", "_65876_", "_65877_", "_65878_",
  "_65879_", "_65880_", "_65881_", "_65882_", "_65883_", "_65884_",
  "_65885_", "_65886_", "_65887_", "_65888_", "_65889_", "_65890_",
  "_65891_", "_65892_", "_65893_", "_65894_", "_65895_", "_65896_",
  "_65897_", "_65898_", "_65899_", "_65900_", "_65901_", "_65902_",
  "_65903_", "_65904_", "_65905_", "_65906_", "_65907_", "_65908_",
  "_65909_", "_65910_", "_65911_", "_65912_", "_65913_", "_65914_",
  "_65915_", "_65916_", "_65917_", "_65918_", "_65919_", "_65920_",
  "_65921_", "_65922_", "_65923_", "_65924_", "_65925_", "_65926_",
  "_65927_", "_65928_", "_65929_", "_65930_", "_65931_", "_65932_",
  "_65933_", "_65934_", "_65935_", "_65936_", "_65937_", "_65938_",
  "_65939_", "_65940_", "_65941_", "_65942_", "_65943_", "_65944_",
  "_65945_", "_65946_", "_65947_", "_65948_", "_65949_", "_65950_",
  "_65951_", "_65952_", "_65953_", "_65954_", "_65955_", "_65956_",
  "_65957_", "_65958_", "_65959_", "_65960_", "_65961_", "_66116_",
  "_66117_", "_66118_", "_66119_", "_66120_", "_66121_", "_66122_",
  "_66123_", "_66124_", "_66125_", "_66126_", "_66127_", "_66128_",
  "_66129_", "_66130_", "_66131_", "_66132_", "_66133_", "_66134_",
  "_66135_", "_66136_", "_66137_", "_66138_", "_66139_", "_66140_",
  "_66141_", "_66142_", "_66143_", "_66144_", "_66145_", "_66146_",
  "_66147_", "_66148_", "_66149_", "_66150_", "_66151_", "_66152_",
  "_66153_", "_66154_", "_66155_", "_66156_", "_66157_", "_66158_",
  "_66159_", "_66160_", "_66161_", "_66162_", "_66163_", "_66164_",
  "_66165_", "_66166_", "_66167_", "_66168_", "_66169_", "_66170_",
  "_66171_", "_66172_", "_66173_", "_66174_", "_66175_", "_66176_",
  "_66177_", "_66178_", "_66179_", "_66180_", "_66181_", "_66182_",
  "_66183_", "_66184_", "_66185_", "_66186_", "_66187_", "_66188_",
  "_66189_", "_66190_", "_66191_", "_66192_", "_66193_", "_66194_",
  "_66195_", "_66196_", "_66197_", "_66198_", "_66199_", "_66200_",
  "_66201_", "_66202_", "_66203_", "_66204_", "_66205_", "_66206_",
  "_66207_", "_66208_", "_66209_", "_66210_", "_66211_", "_66212_",
  "_66213_", "_66214_", "_66215_", "_66216_", "_66217_", "_66218_",
  "_66219_", "_66220_", "_66221_", "_66222_", "_66223_", "_66224_",
  "_66225_", "_66226_", "_66227_", "_66228_", "_66229_", "_66230_",
  "_66231_", "_66232_", "_66233_", "_66234_", "_66235_", "_66236_",
  "_66237_", "_66238_", "_66239_", "_66240_", "_66241_", "_66242_",
  "_66243_", "_66244_", "_66245_", "_66246_", "_66247_", "_66248_",
  "_66249_", "_66250_", "_66251_", "_66252_", "_66253_", "_66254_",
  "_66255_", "_66256_", "_66257_", "_66258_", "_66259_", "_66260_",
  "_66261_", "_66262_", "_66263_", "_66264_", "_66265_", "_66266_",
  "_66267_", "_66268_", "_66269_", "_66270_", "_66271_", "_66272_",
  "_66273_", "_66274_", "_66275_", "_66276_", "_66277_", "_66278_",
  "_66279_", "_66280_", "_66281_", "_66282_", "_66283_", "_66284_",
  "_66285_", "_66286_", "_66287_", "_66288_", "_66289_", "_66290_",
  "_66291_", "_66292_", "_66293_", "_66294_", "_66295_", "_66296_",
  "_66297_", "_66298_", "_66299_", "_66300_", "_66301_", "_66302_",
  "_66303_", "_66304_", "_66305_", "_66306_", "_66307_", "_66308_",
  "_66309_", "_66310_", "_66311_", "_66312_", "_66313_", "_66314_",
  "_66315_", "_66316_", "_66317_", "_66318_", "_66319_", "_66320_",
  "_66321_", "_66322_", "_66323_", "_66324_", "_66325_", "_66326_",
  "_66327_", "_66328_", "_66329_", "_66330_", "_66331_", "_66332_",
  "_66333_", "_66334_", "_66335_", "_66336_", "_66337_", "_66338_",
  "_66339_", "_66340_", "_66341_", "_66342_", "_66343_", "_66344_",
  "_66345_", "_66346_", "_66347_", "_66348_", "_66349_", "_66350_",
  "_66351_", "_66352_", "_66353_", "_66354_", "_66355_", "_66356_",
  "_66357_", "_66358_", "_66359_", "_66360_", "_66361_", "_66362_",
  "_66363_", "_66364_", "_66365_", "_66366_", "_66367_", "_66368_",
  "_66369_", "_66370_", "_66371_", "_66372_", "_66373_", "_66374_",
  "_66375_", "_66376_", "_66377_", "_66378_", "_66379_", "_66380_",
  "_66381_", "_66382_", "_66383_", "_66384_", "_66385_", "_66386_",
  "_66387_", "_66388_", "_66389_", "_66390_", "_66391_", "_66392_",
  "_66394_", "_66395_", "_66396_", "_66397_", "_66398_", "_66399_",
  "_66400_", "_66401_", "_66402_", "_66403_", "_66404_", "_66405_",
  "_66406_", "_66407_", "_66408_", "_66409_", "_66410_", "_66411_",
  "_66412_", "_66413_", "_66414_", "_66415_", "_66416_", "_66417_",
  "_66418_", "_66419_", "_66420_", "_66421_", "_66422_", "_66423_",
  "_66424_", "_66425_", "_66426_", "_66427_", "_66428_", "_66429_",
  "_66430_", "_66431_", "_66432_", "_66433_", "_66434_", "_66435_",
  "_66436_", "_66437_", "_66438_", "_66439_", "_66440_", "_66441_",
  "_66442_", "_66443_", "_66444_", "_66445_", "_66446_", "_66447_",
  "_66448_", "_66449_", "_66450_", "_66451_", "_66452_", "_66453_",
  "_66454_", "_66455_", "_66456_", "_66457_", "_66458_", "_66459_",
  "_66460_", "_66461_", "_66462_", "_66463_", "_66464_", "_66465_",
  "_66466_", "_66467_", "_66468_", "_66469_", "_66470_", "_66471_",
  "_66472_", "_66473_", "_66474_", "_66475_", "_66476_", "_66477_",
  "_66478_", "_66479_", "_66480_", "_66481_", "_66482_", "_66483_",
  "_66484_", "_66485_", "_66486_", "_66487_", "_66488_", "_66489_",
  "_66490_", "_66491_", "_66492_", "_66493_", "_66494_", "_66495_",
  "_66496_", "_66497_", "_66498_", "_66499_", "_66500_", "_66501_",
  "_66502_", "_66503_", "_66504_", "_66505_", "_66506_", "_66507_",
  "_66508_", "_66509_", "_66510_", "_66511_", "_66512_", "_66513_",
  "_66514_", "_66515_", "_66516_", "_66517_", "_66518_", "_66519_",
  "_66520_", "_66521_", "_66522_", "_66523_", "_66524_", "_66525_",
  "_66526_", "_66527_", "_66528_", "_66529_", "_66530_", "_66531_",
  "_66532_", "_66533_", "_66534_", "_66535_", "_66536_", "_66537_",
  "_66538_", "_66539_", "_66540_", "_66541_", "_66542_", "_66543_",
  "_66544_", "_66545_", "_66546_", "_66547_", "_66548_", "_66549_",
  "_66550_", "_66551_", "_66552_", "_66553_", "_66554_", "_66555_",
  "_66556_", "_66557_", "_66558_", "_66559_", "_66560_", "_66561_",
  "_66562_", "_66563_", "_66564_", "_66565_", "_66566_", "_66567_",
  "_66568_", "_66569_", "_66570_", "_66571_", "_66572_", "_66573_",
  "_66574_", "_66575_", "_66576_", "_66577_", "_66578_", "_66579_",
  "_66580_", "_66581_", "_66582_", "_66583_", "_66584_", "_66585_",
  "_66586_", "_66587_", "_66588_", "_66589_", "_66590_", "_66591_",
  "_66592_", "_66593_", "_66594_", "_66595_", "_66596_", "_66597_",
  "_66598_", "_66599_", "_66600_", "_66601_", "_66602_", "_66603_",
  "_66604_", "_66605_", "_66606_", "_66607_", "_66608_", "_66609_",
  "_66610_", "_66611_", "_66612_", "_66613_", "_66614_", "_66615_",
  "_66616_", "_66617_", "_66618_", "_66619_", "_66620_", "_66621_",
  "_66622_", "_66623_", "_66624_", "_66625_", "_66626_", "_66627_",
  "_66628_", "_66629_", "_66630_", "_66631_", "_66632_", "_66633_",
  "_66634_", "_66635_", "_66636_", "_66637_", "_66638_", "_66639_",
  "_66640_", "_66641_", "_66642_", "_66643_", "_66644_", "_66645_",
  "_66646_", "_66647_", "_66648_", "_66649_", "_66650_", "_66651_",
  "_66652_", "_66653_", "_66654_", "_66655_", "_66656_", "_66657_",
  "_66658_", "_66659_", "_66660_", "_66661_", "_66662_", "_66663_",
  "_66664_", "_66665_", "rebuffer1672", "rebuffer1673", "rebuffer1674", "rebuffer1675",
  "rebuffer1676", "rebuffer1677", "rebuffer1678", "rebuffer1679", "rebuffer1680", "rebuffer1681",
  "rebuffer1682", "rebuffer1683", "rebuffer1684", "rebuffer1685", "rebuffer1686", "rebuffer1687",
  "rebuffer1688", "rebuffer1689", "rebuffer1691", "rebuffer1694", "rebuffer1695", "rebuffer1696",
  "rebuffer1697", "rebuffer1698", "rebuffer1699", "rebuffer1700", "rebuffer1701", "rebuffer1702",
  "rebuffer1730", "rebuffer1733", "rebuffer1734", "rebuffer1739", "rebuffer1748", "rebuffer1749",
  "rebuffer1750", "rebuffer2319", "rebuffer2320", "rebuffer2321", "rebuffer2322", "rebuffer2323",
  "rebuffer2324", "rebuffer2325", "rebuffer2326", "rebuffer2330", "rebuffer2332", "rebuffer2344",
  "rebuffer2345", "rebuffer3326", "rebuffer3327", "rebuffer3328", "rebuffer3329", "rebuffer3330",
  "rebuffer3331", "rebuffer3332", "rebuffer3333", "rebuffer3334", "rebuffer3336", "rebuffer3337",
  "rebuffer3338", "rebuffer3339", "rebuffer3340", "rebuffer3974", "rebuffer4012", "rebuffer4013",
  "rebuffer4395", "rebuffer4946",
]

# Size of the ECO: the resynthesized cones and the gates that only the old cones read, each
# with the release's 18% of layout buffers on top. The router also moves wires beside the
# nets that it routes again, which the bound on nets allows for.
[[goal]]
figure = "cells_added"
max = 1530

[[goal]]
figure = "cells_removed"
max = 1300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3550
