include = "signoff/kumara.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/syn/kumara_chip.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/kumara_chip.gds"

# The pad ring needs the kit's pad and bond pad views beside the cells.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# The ECO starts from the routed release layout, whose cells keep their places. The cells that
# it takes out are the logic that the patch left without a load and the clock buffers that drove
# nothing in the release layout, with the branch above them that fed only those.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# removed cells: written by eco/frozen_except.py from the ECO stage's edit log
except = [
    # clock buffers without load in the release layout (7)
    "clkbuf_2_1__f__00497_",
    "clkbuf_4_2_0__00519_",
    "clkbuf_5_4__f__00519_",
    "clkbuf_leaf_0__00496_",
    "clkbuf_leaf_16__00519_",
    "clkbuf_leaf_27__00498_",
    "clkbuf_leaf_7__00497_",
    # gates of the replaced cones that lost their last load (1670)
    "_24727_",
    "_24728_",
    "_24729_",
    "_24735_",
    "_24736_",
    "_24737_",
    "_24872_",
    "_24873_",
    "_24877_",
    "_24878_",
    "_24880_",
    "_24881_",
    "_24882_",
    "_24883_",
    "_24884_",
    "_24885_",
    "_24886_",
    "_24887_",
    "_24888_",
    "_24889_",
    "_24891_",
    "_24892_",
    "_24893_",
    "_24894_",
    "_24895_",
    "_24896_",
    "_24897_",
    "_24898_",
    "_24899_",
    "_24900_",
    "_24903_",
    "_24904_",
    "_24905_",
    "_24906_",
    "_24907_",
    "_24908_",
    "_24909_",
    "_24910_",
    "_24911_",
    "_24912_",
    "_24913_",
    "_24914_",
    "_24915_",
    "_24916_",
    "_24917_",
    "_24918_",
    "_24919_",
    "_24920_",
    "_24921_",
    "_24922_",
    "_24923_",
    "_24924_",
    "_24925_",
    "_24926_",
    "_24927_",
    "_24928_",
    "_24929_",
    "_24930_",
    "_24931_",
    "_24932_",
    "_24933_",
    "_24934_",
    "_24935_",
    "_24936_",
    "_24937_",
    "_24938_",
    "_24939_",
    "_24940_",
    "_24941_",
    "_24942_",
    "_24943_",
    "_24944_",
    "_24945_",
    "_24946_",
    "_24947_",
    "_24950_",
    "_24951_",
    "_24952_",
    "_24953_",
    "_24954_",
    "_24955_",
    "_24956_",
    "_24957_",
    "_24958_",
    "_24959_",
    "_24960_",
    "_24961_",
    "_24962_",
    "_24963_",
    "_24964_",
    "_24965_",
    "_24966_",
    "_24967_",
    "_24968_",
    "_24970_",
    "_24971_",
    "_24972_",
    "_24973_",
    "_24974_",
    "_24975_",
    "_24976_",
    "_24977_",
    "_24978_",
    "_24979_",
    "_24980_",
    "_24981_",
    "_24982_",
    "_24983_",
    "_24984_",
    "_24985_",
    "_24986_",
    "_24987_",
    "_24988_",
    "_24989_",
    "_24990_",
    "_24991_",
    "_24992_",
    "_25187_",
    "_26026_",
    "_26027_",
    "_26028_",
    "_26029_",
    "_26030_",
    "_26031_",
    "_26088_",
    "_26089_",
    "_26091_",
    "_26093_",
    "_26096_",
    "_26097_",
    "_26100_",
    "_26101_",
    "_26102_",
    "_26103_",
    "_26104_",
    "_26106_",
    "_26107_",
    "_26108_",
    "_26109_",
    "_26110_",
    "_26111_",
    "_26112_",
    "_26113_",
    "_26119_",
    "_26120_",
    "_26121_",
    "_26122_",
    "_26123_",
    "_26124_",
    "_26125_",
    "_26126_",
    "_26127_",
    "_26128_",
    "_26130_",
    "_26132_",
    "_26133_",
    "_26134_",
    "_26135_",
    "_26136_",
    "_26137_",
    "_26138_",
    "_26139_",
    "_26140_",
    "_26141_",
    "_26142_",
    "_26143_",
    "_26144_",
    "_26145_",
    "_26146_",
    "_26147_",
    "_26148_",
    "_26149_",
    "_26150_",
    "_26151_",
    "_26152_",
    "_26153_",
    "_26154_",
    "_26155_",
    "_26156_",
    "_26157_",
    "_26158_",
    "_26159_",
    "_26160_",
    "_26161_",
    "_26162_",
    "_26163_",
    "_26164_",
    "_26165_",
    "_26166_",
    "_26167_",
    "_26168_",
    "_26169_",
    "_26170_",
    "_26171_",
    "_26172_",
    "_26173_",
    "_26174_",
    "_26175_",
    "_26176_",
    "_26177_",
    "_26178_",
    "_26179_",
    "_26180_",
    "_26181_",
    "_26182_",
    "_26183_",
    "_26184_",
    "_26185_",
    "_26186_",
    "_26187_",
    "_26188_",
    "_26189_",
    "_26190_",
    "_26191_",
    "_26192_",
    "_26193_",
    "_26194_",
    "_26195_",
    "_26196_",
    "_26197_",
    "_26198_",
    "_26199_",
    "_26200_",
    "_26201_",
    "_26202_",
    "_26203_",
    "_26204_",
    "_26205_",
    "_26206_",
    "_26207_",
    "_26208_",
    "_26209_",
    "_26210_",
    "_26211_",
    "_26212_",
    "_26213_",
    "_26214_",
    "_26215_",
    "_26216_",
    "_26217_",
    "_26218_",
    "_26219_",
    "_26220_",
    "_26221_",
    "_26222_",
    "_26223_",
    "_26224_",
    "_26225_",
    "_26226_",
    "_26227_",
    "_26228_",
    "_26229_",
    "_26230_",
    "_26231_",
    "_26232_",
    "_26233_",
    "_26234_",
    "_26235_",
    "_26236_",
    "_26237_",
    "_26238_",
    "_26239_",
    "_26240_",
    "_26241_",
    "_26242_",
    "_26243_",
    "_26244_",
    "_26246_",
    "_26247_",
    "_26248_",
    "_26249_",
    "_26250_",
    "_26251_",
    "_26252_",
    "_26253_",
    "_26254_",
    "_26255_",
    "_26256_",
    "_26257_",
    "_26258_",
    "_26259_",
    "_26260_",
    "_26261_",
    "_26262_",
    "_26263_",
    "_26264_",
    "_26265_",
    "_26266_",
    "_26267_",
    "_26268_",
    "_26269_",
    "_26270_",
    "_26271_",
    "_26272_",
    "_26273_",
    "_26274_",
    "_26275_",
    "_26276_",
    "_26277_",
    "_26278_",
    "_26279_",
    "_26280_",
    "_26281_",
    "_26282_",
    "_26283_",
    "_26284_",
    "_26285_",
    "_26286_",
    "_26287_",
    "_26288_",
    "_26289_",
    "_26290_",
    "_26291_",
    "_26292_",
    "_26293_",
    "_26294_",
    "_26295_",
    "_26296_",
    "_26297_",
    "_26298_",
    "_26299_",
    "_26300_",
    "_26301_",
    "_26302_",
    "_26303_",
    "_26304_",
    "_26305_",
    "_26306_",
    "_26307_",
    "_26308_",
    "_26309_",
    "_26310_",
    "_26311_",
    "_26312_",
    "_26313_",
    "_26314_",
    "_26315_",
    "_26316_",
    "_26317_",
    "_26318_",
    "_26319_",
    "_26320_",
    "_26321_",
    "_26322_",
    "_26323_",
    "_26324_",
    "_26325_",
    "_26333_",
    "_26338_",
    "_26339_",
    "_26340_",
    "_26341_",
    "_26344_",
    "_26345_",
    "_26346_",
    "_26348_",
    "_26349_",
    "_26350_",
    "_26351_",
    "_26355_",
    "_38401_",
    "_38790_",
    "_38791_",
    "_38792_",
    "_38793_",
    "_38794_",
    "_38795_",
    "_38796_",
    "_38797_",
    "_38798_",
    "_38799_",
    "_38800_",
    "_38801_",
    "_38802_",
    "_38803_",
    "_38804_",
    "_38805_",
    "_38806_",
    "_38807_",
    "_38808_",
    "_38809_",
    "_38810_",
    "_38811_",
    "_38812_",
    "_38813_",
    "_38814_",
    "_38815_",
    "_38816_",
    "_38817_",
    "_38818_",
    "_38820_",
    "_38821_",
    "_38822_",
    "_38823_",
    "_38824_",
    "_38825_",
    "_38826_",
    "_38827_",
    "_40016_",
    "_40262_",
    "_40266_",
    "_40267_",
    "_40268_",
    "_40269_",
    "_40270_",
    "_40271_",
    "_40272_",
    "_40273_",
    "_40274_",
    "_40275_",
    "_40276_",
    "_40277_",
    "_40278_",
    "_40279_",
    "_40280_",
    "_40281_",
    "_40282_",
    "_40283_",
    "_40284_",
    "_40285_",
    "_40286_",
    "_40287_",
    "_40289_",
    "_40290_",
    "_40291_",
    "_40292_",
    "_40293_",
    "_40294_",
    "_40295_",
    "_40296_",
    "_40297_",
    "_40298_",
    "_40299_",
    "_40300_",
    "_40303_",
    "_40304_",
    "_40305_",
    "_40308_",
    "_40309_",
    "_40310_",
    "_40311_",
    "_40312_",
    "_40313_",
    "_40314_",
    "_40315_",
    "_40316_",
    "_40317_",
    "_40318_",
    "_40319_",
    "_40320_",
    "_40321_",
    "_40323_",
    "_40324_",
    "_40325_",
    "_40326_",
    "_40327_",
    "_40328_",
    "_40329_",
    "_40330_",
    "_40331_",
    "_40332_",
    "_40333_",
    "_40334_",
    "_40336_",
    "_40337_",
    "_40338_",
    "_40339_",
    "_40340_",
    "_40341_",
    "_40342_",
    "_40343_",
    "_40344_",
    "_40345_",
    "_40346_",
    "_40347_",
    "_40348_",
    "_40349_",
    "_40350_",
    "_40351_",
    "_40352_",
    "_40353_",
    "_40354_",
    "_40355_",
    "_40356_",
    "_40357_",
    "_40358_",
    "_40360_",
    "_40361_",
    "_40362_",
    "_40363_",
    "_40368_",
    "_40369_",
    "_40370_",
    "_40371_",
    "_40372_",
    "_40374_",
    "_40375_",
    "_40376_",
    "_40377_",
    "_40379_",
    "_40380_",
    "_40383_",
    "_40385_",
    "_40386_",
    "_40387_",
    "_40388_",
    "_40389_",
    "_40390_",
    "_40391_",
    "_40392_",
    "_40393_",
    "_40394_",
    "_40395_",
    "_40396_",
    "_40397_",
    "_40398_",
    "_40399_",
    "_40400_",
    "_40401_",
    "_40402_",
    "_40403_",
    "_40404_",
    "_40405_",
    "_40406_",
    "_40407_",
    "_40408_",
    "_40409_",
    "_40410_",
    "_40411_",
    "_40412_",
    "_40413_",
    "_40414_",
    "_40415_",
    "_40416_",
    "_40417_",
    "_40418_",
    "_40419_",
    "_40420_",
    "_40421_",
    "_40422_",
    "_40423_",
    "_40424_",
    "_40425_",
    "_40428_",
    "_40429_",
    "_40430_",
    "_40431_",
    "_40432_",
    "_40433_",
    "_40434_",
    "_40435_",
    "_40436_",
    "_40437_",
    "_40438_",
    "_40439_",
    "_40440_",
    "_40441_",
    "_40442_",
    "_40443_",
    "_40444_",
    "_40445_",
    "_40447_",
    "_40448_",
    "_40449_",
    "_40450_",
    "_40451_",
    "_40452_",
    "_40453_",
    "_40454_",
    "_40455_",
    "_40456_",
    "_40457_",
    "_40458_",
    "_40459_",
    "_40460_",
    "_40462_",
    "_40463_",
    "_40464_",
    "_40465_",
    "_40466_",
    "_40467_",
    "_40468_",
    "_40469_",
    "_40470_",
    "_40471_",
    "_40472_",
    "_40473_",
    "_40474_",
    "_40475_",
    "_40476_",
    "_40477_",
    "_40478_",
    "_40479_",
    "_40480_",
    "_40481_",
    "_40482_",
    "_40483_",
    "_40484_",
    "_40485_",
    "_40486_",
    "_40487_",
    "_40488_",
    "_40489_",
    "_40490_",
    "_40491_",
    "_40492_",
    "_40493_",
    "_40494_",
    "_40495_",
    "_40496_",
    "_40497_",
    "_40498_",
    "_40499_",
    "_40500_",
    "_40501_",
    "_40502_",
    "_40503_",
    "_40504_",
    "_40505_",
    "_40506_",
    "_40507_",
    "_40508_",
    "_40509_",
    "_40510_",
    "_40512_",
    "_40513_",
    "_40514_",
    "_40515_",
    "_40516_",
    "_40517_",
    "_40518_",
    "_40520_",
    "_40521_",
    "_40522_",
    "_40523_",
    "_40525_",
    "_40526_",
    "_40527_",
    "_40528_",
    "_40529_",
    "_40530_",
    "_40531_",
    "_40532_",
    "_40533_",
    "_40915_",
    "_40917_",
    "_40921_",
    "_40922_",
    "_40923_",
    "_40924_",
    "_40925_",
    "_40926_",
    "_40928_",
    "_40929_",
    "_40930_",
    "_40931_",
    "_40932_",
    "_40933_",
    "_40934_",
    "_40935_",
    "_40936_",
    "_40937_",
    "_40938_",
    "_40939_",
    "_40940_",
    "_40941_",
    "_40942_",
    "_40943_",
    "_40946_",
    "_40948_",
    "_40949_",
    "_40950_",
    "_40951_",
    "_40952_",
    "_40953_",
    "_40954_",
    "_40955_",
    "_40956_",
    "_40957_",
    "_40958_",
    "_40959_",
    "_40960_",
    "_40961_",
    "_40962_",
    "_40963_",
    "_40964_",
    "_40966_",
    "_40968_",
    "_40969_",
    "_40970_",
    "_40972_",
    "_40973_",
    "_40974_",
    "_40975_",
    "_40976_",
    "_40977_",
    "_40978_",
    "_40979_",
    "_40980_",
    "_40981_",
    "_40982_",
    "_40983_",
    "_40984_",
    "_40985_",
    "_40986_",
    "_40987_",
    "_40988_",
    "_40989_",
    "_40990_",
    "_40991_",
    "_40992_",
    "_40993_",
    "_40994_",
    "_40995_",
    "_40996_",
    "_40997_",
    "_40998_",
    "_40999_",
    "_41000_",
    "_41001_",
    "_41002_",
    "_41003_",
    "_41004_",
    "_41005_",
    "_41140_",
    "_41141_",
    "_41142_",
    "_41143_",
    "_41144_",
    "_41145_",
    "_41146_",
    "_41147_",
    "_41148_",
    "_41149_",
    "_41150_",
    "_41151_",
    "_41152_",
    "_41153_",
    "_41154_",
    "_41155_",
    "_41156_",
    "_41157_",
    "_41158_",
    "_41159_",
    "_41160_",
    "_41161_",
    "_41167_",
    "_41168_",
    "_41169_",
    "_41170_",
    "_41171_",
    "_41173_",
    "_41174_",
    "_41175_",
    "_41176_",
    "_41177_",
    "_41178_",
    "_41179_",
    "_41180_",
    "_41181_",
    "_41187_",
    "_41188_",
    "_41189_",
    "_41190_",
    "_41191_",
    "_41192_",
    "_41193_",
    "_41194_",
    "_41195_",
    "_41196_",
    "_41197_",
    "_41198_",
    "_41199_",
    "_41200_",
    "_41201_",
    "_41202_",
    "_41203_",
    "_41204_",
    "_41205_",
    "_41206_",
    "_41207_",
    "_41208_",
    "_41209_",
    "_41211_",
    "_41212_",
    "_41213_",
    "_41214_",
    "_41215_",
    "_41216_",
    "_41217_",
    "_41218_",
    "_41219_",
    "_41220_",
    "_41221_",
    "_41222_",
    "_41223_",
    "_41224_",
    "_41225_",
    "_41226_",
    "_41227_",
    "_41264_",
    "_41268_",
    "_41269_",
    "_41275_",
    "_41278_",
    "_41279_",
    "_41280_",
    "_41283_",
    "_41288_",
    "_41289_",
    "_41290_",
    "_41293_",
    "_41294_",
    "_41295_",
    "_41296_",
    "_41298_",
    "_41299_",
    "_41300_",
    "_41301_",
    "_41302_",
    "_41303_",
    "_41304_",
    "_41305_",
    "_41306_",
    "_41307_",
    "_41308_",
    "_41309_",
    "_41310_",
    "_41311_",
    "_41312_",
    "_41313_",
    "_41314_",
    "_41315_",
    "_41316_",
    "_41317_",
    "_41318_",
    "_41319_",
    "_41320_",
    "_41321_",
    "_41322_",
    "_41323_",
    "_41324_",
    "_41325_",
    "_41326_",
    "_41327_",
    "_41328_",
    "_41329_",
    "_41330_",
    "_41331_",
    "_41332_",
    "_41333_",
    "_41334_",
    "_41335_",
    "_41337_",
    "_41338_",
    "_41339_",
    "_41340_",
    "_41341_",
    "_41342_",
    "_41343_",
    "_41344_",
    "_41345_",
    "_41346_",
    "_41347_",
    "_41348_",
    "_41349_",
    "_41350_",
    "_41351_",
    "_41352_",
    "_41353_",
    "_41354_",
    "_41355_",
    "_41356_",
    "_41357_",
    "_41358_",
    "_41359_",
    "_41360_",
    "_41361_",
    "_41362_",
    "_41363_",
    "_41364_",
    "_41365_",
    "_41366_",
    "_41367_",
    "_41369_",
    "_41371_",
    "_41372_",
    "_41373_",
    "_41374_",
    "_41376_",
    "_41377_",
    "_41378_",
    "_41379_",
    "_41380_",
    "_41381_",
    "_41382_",
    "_41383_",
    "_41384_",
    "_41385_",
    "_41386_",
    "_41387_",
    "_41388_",
    "_41389_",
    "_41390_",
    "_41391_",
    "_41392_",
    "_41393_",
    "_41394_",
    "_41395_",
    "_41396_",
    "_41397_",
    "_41398_",
    "_41399_",
    "_41400_",
    "_41401_",
    "_41402_",
    "_41404_",
    "_41405_",
    "_41406_",
    "_41407_",
    "_41408_",
    "_41409_",
    "_41411_",
    "_41431_",
    "_41432_",
    "_41433_",
    "_41434_",
    "_41435_",
    "_41436_",
    "_41437_",
    "_41438_",
    "_41439_",
    "_41442_",
    "_41444_",
    "_41445_",
    "_41447_",
    "_41450_",
    "_41451_",
    "_41452_",
    "_41453_",
    "_41454_",
    "_41455_",
    "_41456_",
    "_41457_",
    "_41458_",
    "_41459_",
    "_41460_",
    "_41461_",
    "_41462_",
    "_41463_",
    "_41464_",
    "_41465_",
    "_41466_",
    "_41467_",
    "_41468_",
    "_41469_",
    "_41470_",
    "_41471_",
    "_41472_",
    "_41473_",
    "_41474_",
    "_41475_",
    "_41476_",
    "_41477_",
    "_41478_",
    "_41480_",
    "_41481_",
    "_41482_",
    "_41483_",
    "_41484_",
    "_41486_",
    "_41487_",
    "_41488_",
    "_41489_",
    "_41490_",
    "_41491_",
    "_41492_",
    "_41493_",
    "_41494_",
    "_41495_",
    "_41496_",
    "_41497_",
    "_41498_",
    "_41499_",
    "_41500_",
    "_41501_",
    "_41502_",
    "_41503_",
    "_41504_",
    "_41505_",
    "_41506_",
    "_41507_",
    "_41508_",
    "_41509_",
    "_41510_",
    "_41511_",
    "_41512_",
    "_41513_",
    "_41514_",
    "_41515_",
    "_41516_",
    "_41517_",
    "_41518_",
    "_41519_",
    "_41520_",
    "_41521_",
    "_41522_",
    "_41523_",
    "_41524_",
    "_41525_",
    "_41526_",
    "_41527_",
    "_41528_",
    "_41529_",
    "_41530_",
    "_41531_",
    "_41532_",
    "_41533_",
    "_41534_",
    "_41535_",
    "_41536_",
    "_41537_",
    "_41538_",
    "_41738_",
    "_41744_",
    "_41745_",
    "_41746_",
    "_41747_",
    "_41748_",
    "_41751_",
    "_41752_",
    "_42363_",
    "_42364_",
    "_42366_",
    "_42367_",
    "_42368_",
    "_42369_",
    "_42370_",
    "_42371_",
    "_42372_",
    "_42373_",
    "_42375_",
    "_42376_",
    "_42377_",
    "_42379_",
    "_42383_",
    "_42384_",
    "_42386_",
    "_42389_",
    "_42390_",
    "_42391_",
    "_42392_",
    "_42393_",
    "_42394_",
    "_42395_",
    "_42396_",
    "_42397_",
    "_42398_",
    "_42399_",
    "_42400_",
    "_42402_",
    "_42403_",
    "_42404_",
    "_42405_",
    "_42406_",
    "_42407_",
    "_42408_",
    "_42409_",
    "_42410_",
    "_42411_",
    "_42412_",
    "_42413_",
    "_42414_",
    "_42415_",
    "_42416_",
    "_42417_",
    "_42418_",
    "_42419_",
    "_42420_",
    "_42421_",
    "_42422_",
    "_42423_",
    "_42424_",
    "_42425_",
    "_42426_",
    "_42427_",
    "_42428_",
    "_42429_",
    "_42430_",
    "_42431_",
    "_42432_",
    "_42433_",
    "_42434_",
    "_42435_",
    "_42436_",
    "_42437_",
    "_42438_",
    "_42439_",
    "_42440_",
    "_42441_",
    "_42442_",
    "_42443_",
    "_42444_",
    "_42445_",
    "_42446_",
    "_42447_",
    "_42448_",
    "_42449_",
    "_42450_",
    "_42451_",
    "_42452_",
    "_42453_",
    "_42454_",
    "_42456_",
    "_42457_",
    "_42458_",
    "_42459_",
    "_42460_",
    "_42461_",
    "_42462_",
    "_42463_",
    "_42464_",
    "_42465_",
    "_42466_",
    "_42467_",
    "_42468_",
    "_42469_",
    "_42470_",
    "_42471_",
    "_42472_",
    "_42473_",
    "_42474_",
    "_42475_",
    "_42476_",
    "_42477_",
    "_42478_",
    "_42479_",
    "_42480_",
    "_42481_",
    "_42482_",
    "_42483_",
    "_42484_",
    "_42486_",
    "_42487_",
    "_42488_",
    "_42489_",
    "_42491_",
    "_42492_",
    "_42493_",
    "_42495_",
    "_42496_",
    "_42497_",
    "_42498_",
    "_42499_",
    "_42500_",
    "_42501_",
    "_42502_",
    "_42503_",
    "_42504_",
    "_42505_",
    "_42506_",
    "_42507_",
    "_42508_",
    "_42509_",
    "_42510_",
    "_42512_",
    "_42514_",
    "_42515_",
    "_42516_",
    "_42517_",
    "_42518_",
    "_42519_",
    "_42520_",
    "_42523_",
    "_42524_",
    "_42525_",
    "_42526_",
    "_42527_",
    "_42528_",
    "_42529_",
    "_42530_",
    "_42531_",
    "_42532_",
    "_42533_",
    "_42534_",
    "_42535_",
    "_42536_",
    "_42537_",
    "_42538_",
    "_42539_",
    "_42540_",
    "_42541_",
    "_42542_",
    "_42543_",
    "_42544_",
    "_42546_",
    "_42547_",
    "_42548_",
    "_42549_",
    "_42550_",
    "_42551_",
    "_42552_",
    "_42553_",
    "_42554_",
    "_42555_",
    "_42556_",
    "_42557_",
    "_42558_",
    "_42559_",
    "_42560_",
    "_42561_",
    "_42562_",
    "_42564_",
    "_42565_",
    "_42566_",
    "_42568_",
    "_42569_",
    "_42570_",
    "_42571_",
    "_42572_",
    "_42573_",
    "_42574_",
    "_42575_",
    "_42576_",
    "_42577_",
    "_42578_",
    "_42579_",
    "_42580_",
    "_42581_",
    "_42582_",
    "_42583_",
    "_42584_",
    "_42585_",
    "_42586_",
    "_42587_",
    "_42588_",
    "_42589_",
    "_42590_",
    "_42591_",
    "_42592_",
    "_42593_",
    "_42594_",
    "_42595_",
    "_42596_",
    "_42597_",
    "_42598_",
    "_42599_",
    "_42600_",
    "_42601_",
    "_42602_",
    "_42603_",
    "_42604_",
    "_42605_",
    "_42606_",
    "_42607_",
    "_42608_",
    "_42609_",
    "_42610_",
    "_42611_",
    "_42612_",
    "_42613_",
    "_42614_",
    "_42615_",
    "_42616_",
    "_42618_",
    "_42619_",
    "_42620_",
    "_42621_",
    "_42622_",
    "_42623_",
    "_42625_",
    "_42626_",
    "_42627_",
    "_42628_",
    "_42629_",
    "_42630_",
    "_42632_",
    "_42633_",
    "_42634_",
    "_42636_",
    "_42637_",
    "_42638_",
    "_42639_",
    "_42640_",
    "_42641_",
    "_42642_",
    "_42643_",
    "_42644_",
    "_42645_",
    "_42646_",
    "_42647_",
    "_42648_",
    "_42649_",
    "_42650_",
    "_42651_",
    "_42652_",
    "_42653_",
    "_42654_",
    "_44005_",
    "_44782_",
    "_44785_",
    "_44786_",
    "_44787_",
    "_44788_",
    "_44789_",
    "_45735_",
    "_45742_",
    "_45743_",
    "_45748_",
    "_45751_",
    "_45752_",
    "_45771_",
    "_45773_",
    "_45774_",
    "_45775_",
    "_45776_",
    "_45777_",
    "_45778_",
    "_45779_",
    "_45780_",
    "_45781_",
    "_45785_",
    "_45786_",
    "_45787_",
    "_45788_",
    "_45816_",
    "_45819_",
    "_45822_",
    "_45824_",
    "_45825_",
    "_45826_",
    "_45827_",
    "_45829_",
    "_45830_",
    "_45862_",
    "_45863_",
    "_45864_",
    "_45865_",
    "_45867_",
    "_45868_",
    "_45869_",
    "_45870_",
    "_45871_",
    "_45945_",
    "_45946_",
    "_45947_",
    "_45948_",
    "_45950_",
    "_45951_",
    "_46040_",
    "_46041_",
    "_46042_",
    "_46043_",
    "_46044_",
    "_46045_",
    "_46046_",
    "_46047_",
    "_46048_",
    "_46049_",
    "_46056_",
    "_46057_",
    "_46058_",
    "_46059_",
    "_46062_",
    "_46063_",
    "_46064_",
    "_46065_",
    "_46066_",
    "_46067_",
    "_46068_",
    "_46069_",
    "_46070_",
    "_46071_",
    "_46072_",
    "_46073_",
    "_46074_",
    "_46075_",
    "_46076_",
    "_46077_",
    "_46078_",
    "_46079_",
    "_46080_",
    "_46081_",
    "_46082_",
    "_46083_",
    "_46086_",
    "_46087_",
    "_46088_",
    "_46089_",
    "_46090_",
    "_46091_",
    "_46092_",
    "_46093_",
    "_46094_",
    "_46095_",
    "_46096_",
    "_46097_",
    "_46098_",
    "_46099_",
    "_46100_",
    "_46101_",
    "_46102_",
    "_46103_",
    "_46104_",
    "_46105_",
    "_46106_",
    "_46107_",
    "_46108_",
    "_46109_",
    "_46110_",
    "_46111_",
    "_46112_",
    "_46113_",
    "_46114_",
    "_46115_",
    "_46116_",
    "_46117_",
    "_46118_",
    "_46119_",
    "_46120_",
    "_46121_",
    "_46509_",
    "_46510_",
    "_46511_",
    "_46512_",
    "_46513_",
    "_46514_",
    "_46515_",
    "_46516_",
    "_46517_",
    "_46518_",
    "_46519_",
    "_46520_",
    "_46521_",
    "_46754_",
    "_46755_",
    "_46756_",
    "_46757_",
    "_46758_",
    "_46759_",
    "_46760_",
    "_46761_",
    "_46762_",
    "_46763_",
    "_46764_",
    "_46765_",
    "_47243_",
    "_47244_",
    "_47245_",
    "_47246_",
    "_47479_",
    "_47480_",
    "_47481_",
    "_47482_",
    "_47483_",
    "_47484_",
    "_47485_",
    "_47486_",
    "_47487_",
    "_47488_",
    "_47489_",
    "_47490_",
    "_47491_",
    "_47492_",
    "_47493_",
    "_47494_",
    "_47495_",
    "_47496_",
    "_47497_",
    "_47498_",
    "_47499_",
    "_47500_",
    "_47501_",
    "_47502_",
    "_47503_",
    "_47504_",
    "_47505_",
    "_47506_",
    "_47507_",
    "_47508_",
    "_47509_",
    "_47510_",
    "_47894_",
    "_47895_",
    "_47896_",
    "_47897_",
    "_47898_",
    "_47899_",
    "_47900_",
    "_47901_",
    "_47902_",
    "_47903_",
    "_47914_",
    "_47915_",
    "_47916_",
    "_47917_",
    "_47918_",
    "_47919_",
    "_47920_",
    "_47922_",
    "_47923_",
    "_47924_",
    "_47925_",
    "_47926_",
    "_47927_",
    "_47928_",
    "_47929_",
    "_47930_",
    "_47931_",
    "_47932_",
    "_47933_",
    "_48343_",
    "_48344_",
    "_48345_",
    "_48346_",
    "_48347_",
    "_48353_",
    "_48354_",
    "_48355_",
    "_48356_",
    "_48357_",
    "_48358_",
    "_48359_",
    "_48458_",
    "_48567_",
    "_48568_",
    "fanout12876",
    "fanout12920",
    "fanout12993",
    "fanout15403",
    "fanout15409",
    "fanout15417",
    "fanout15433",
    "fanout15440",
    "fanout15443",
    "fanout15469",
    "fanout15470",
    "fanout15482",
    "fanout15486",
    "fanout15748",
    "fanout15817",
    "fanout15947",
    "fanout16066",
    "rebuffer13134",
    "rebuffer13264",
    "rebuffer13723",
    "rebuffer13939",
    "rebuffer13940",
    "rebuffer14021",
    "rebuffer14022",
    "rebuffer14075",
    "rebuffer14076",
    "rebuffer14111",
    "rebuffer14228",
    "rebuffer3288",
    "rebuffer3378",
    "rebuffer3767",
    "rebuffer3768",
    "rebuffer3769",
    "rebuffer3770",
    "rebuffer3824",
    "rebuffer3827",
    "rebuffer3869",
    "rebuffer3876",
    "rebuffer3877",
    "rebuffer3879",
    "rebuffer3880",
    "rebuffer3881",
    "rebuffer3882",
    "rebuffer3883",
    "rebuffer3958",
    "rebuffer3962",
    "rebuffer3965",
    "rebuffer3967",
    "rebuffer4465",
    "rebuffer4466",
    "rebuffer4467",
    "rebuffer4468",
    "rebuffer4471",
    "rebuffer4472",
    "rebuffer4475",
    "rebuffer4477",
    "rebuffer4478",
    "rebuffer4479",
    "rebuffer4480",
    "rebuffer4481",
    "rebuffer4483",
    "rebuffer4484",
    "rebuffer4485",
    "rebuffer4486",
    "rebuffer4487",
    "rebuffer4488",
    "rebuffer4489",
    "rebuffer4490",
    "rebuffer4491",
    "rebuffer4492",
    "rebuffer4493",
    "rebuffer4494",
    "rebuffer4503",
    "rebuffer4558",
    "rebuffer4579",
    "rebuffer4580",
    "rebuffer4584",
    "rebuffer4619",
    "rebuffer4620",
    "rebuffer4666",
    "rebuffer4757",
    "rebuffer4941",
    "rebuffer4942",
    "rebuffer4943",
    "rebuffer4945",
    "rebuffer4946",
    "rebuffer5184",
    "rebuffer5186",
    "rebuffer5187",
    "rebuffer5188",
    "rebuffer5189",
    "rebuffer5190",
    "rebuffer5191",
    "rebuffer5194",
    "rebuffer5233",
    "rebuffer5407",
    "rebuffer5614",
    "rebuffer5615",
    "rebuffer5616",
    "rebuffer5662",
    "rebuffer5664",
    "rebuffer5666",
    "rebuffer5667",
    "rebuffer5668",
    "rebuffer5871",
    "rebuffer5873",
    "rebuffer5874",
    "rebuffer5875",
    "rebuffer6028",
    "rebuffer6029",
    "rebuffer6030",
    "rebuffer6031",
    "rebuffer6819",
    "rebuffer6820",
    "rebuffer6821",
    "rebuffer6822",
    "rebuffer6823",
    "rebuffer6824",
    "rebuffer6825",
    "rebuffer6826",
    "rebuffer6827",
    "rebuffer6853",
    "rebuffer6854",
    "rebuffer6855",
    "rebuffer6856",
    "rebuffer6857",
    "rebuffer6858",
    "rebuffer6859",
    "rebuffer6864",
    "rebuffer8186",
    "rebuffer8407",
    "rebuffer8408",
    "rebuffer8478",
    "rebuffer8480",
    "rebuffer8488",
    "rebuffer8498",
    "rebuffer8552",
    "rebuffer8562",
    "rebuffer8576",
    "rebuffer8611",
    "rebuffer8676",
    "rebuffer8719",
    "rebuffer8805",
    "rebuffer8845"
]
# end of removed cells
reason = "The gates removed are those of the cones that the patched synthesis replaces (the changed endpoints' fan-in back to registers, pads and memories) which lost their last load, with the release layout's repair buffers on them. The clock buffers drove nothing already in the release layout: four leaves emptied when the clock tree stage moved the falling-edge clock inverters of the port registers to the clock root, and the three branch buffers that fed only those."

# ECO goals, derived in the run record of release 1.1: no start cell moves, at most the copied
# cones (2,233 cells) with the release layout's repair share (0.241) and one leaf clock buffer
# for each of the 11 new registers are added, and at most the released cones (2,188 cells) with
# the same share and the 7 dead clock buffers are removed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2782

[[goal]]
figure = "cells_removed"
max = 2723

# modes
[[mode]]
name = "func"
sdc = ["constraints/kumara_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kumara_shift.sdc"]

# corners, with the pad Liberty of each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_spi_miso/pad"]
reason = "The board load is 10 pF, beyond the 2.6 pF and 1.2 ns that the output pad's slow Liberty allows, while its delay tables reach 30 pF. The pad is held to the range of its tables."

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = [
    "u_core.u_spi.bit_count*",
    "u_core.u_spi.shift_in*",
    "u_core.u_spi.is_read*",
    "u_core.u_spi.req_toggle*",
    "u_core.u_spi.held_we*",
    "u_core.u_spi.held_addr*",
    "u_core.u_spi.held_wdata*",
    "u_core.u_spi.u_ack_sync.*",
    "u_core.u_spi.miso*",
    "u_core.u_spi.shift_out*",
]
modes = ["func"]
reason = "rst_n clears the spi_sclk registers without a synchronizer. spi_sclk is stopped and spi_cs_n is high while rst_n is released, so no clock edge can meet the release."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset, asynchronous at its pad, into the core and link reset synchronizers."

[[crossing]]
scheme = "reset"
from = ["u_core.u_dispatch.lane_reset*"]
modes = ["func"]
reason = "The dispatcher's lane reset clears the link reset synchronizer of its lane."

# link FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lfifo*.wr_gray*", "u_core.u_lfifo*.rd_gray*", "u_core.u_lfifo*.wr_overflow*"]
reason = "Gray-coded FIFO pointers between each link clock and the core clock, and the sticky overflow flag."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lfifo*.storage*"]
reason = "FIFO words, read in the core clock only behind the synchronized write pointer."

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle*", "u_core.u_spi.ack_toggle*"]
reason = "Request and acknowledge toggles between spi_sclk and the core clock."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_we*", "u_core.u_spi.held_addr*", "u_core.u_spi.held_wdata*", "u_core.u_spi.held_rdata*"]
reason = "Held access and read words, loaded only behind the synchronized toggle of the other side."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n clears the SPI shift logic asynchronously. It falls while spi_sclk is low, and its release is timed as recovery against the first rising spi_sclk edge."

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test pins, held by the tester for a whole pattern and never changed in functional operation."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops, the six chains with their lockup latches and the scan_en buffer tree are added by the layout flow after synthesis. The chains enter on lnk0_data[4:0] and lnk1_data[0] and leave through the tail buffers that the RTL keeps for them, whose inputs the flow moves from a constant to the last flop of each chain. Functional operation holds both test pins low, so out_data follows the serializer as in the RTL."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, one at each change of clock domain between two flops of one edge. Each is clocked from the launching flop's clock pin, open while it is low, and holds its bit for half a shift cycle, so skew between the link, SPI and core branches of core_clk in test mode cannot lose a bit. A falling-edge flop followed by a rising one has no latch, since the change of edge leaves half a cycle for setup and hold."
