# ============================================================================
# sumas_irc_pin_faults.frozen.toml
# Frozen layout of the ECO, generated
# ============================================================================

# Written by flow/common/eco_frozen.py from the ECO stage's change report;
# make writes it again after every ECO run.

[frozen]
start  = "build/eco/leakage/sumas_irc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_ingress.credit_counted$_SDFF_PP0_",
    "u_ingress.in_first_subcarrier$_SDFF_PP1_",
    "u_ingress.symbol_left[0]$_SDFF_PP0_",
    "hold3873",
    "_08986_",
    "_08991_",
    "_09054_",
    "_09081_",
    "_07694_",
    "_07700_",
    "_07702_",
    "_09020_",
    "_08478_",
    "_08483_",
    "_08489_",
    "_08494_",
    "_08500_",
    "_08502_",
    "_08506_",
    "_08508_",
    "_08509_",
    "_08519_",
    "_08525_",
    "_08529_",
    "_08535_",
    "_08541_",
    "_08545_",
    "_08549_",
    "_07707_",
    "_07713_",
    "_07716_",
    "_07721_",
    "_07723_",
    "_08451_",
    "_08453_",
    "_08454_",
    "_08562_",
    "_08567_",
    "_08576_",
    "_08585_",
    "_08591_",
    "_08602_",
    "_08609_",
    "remap3849",
    "_08623_",
    "_09059_",
    "_09058_",
    "_09061_",
    "_08793_",
    "_08797_",
    "_08928_",
    "_08933_",
    "_08937_",
    "_08941_",
    "_08944_",
    "_08951_",
    "_08957_",
    "_08961_",
    "rebuffer2586",
    "_09036_",
    "_08731_",
    "_08749_",
    "_08758_",
    "_08768_",
    "_08775_",
    "_08644_",
    "_08654_",
    "_08667_",
    "_08673_",
    "_08683_",
    "_08693_",
    "_08705_",
    "_08711_",
    "_08723_",
    "_09031_",
    "_09027_",
    "_09117_",
    "_09040_",
    "hold3872",
    "_08985_",
    "_08990_",
    "_09053_",
    "_09080_",
    "_07693_",
    "_07699_",
    "_07701_",
    "_08476_",
    "_08487_",
    "_08499_",
    "_08501_",
    "_08505_",
    "_08504_",
    "_08524_",
    "_08539_",
    "_08544_",
    "_08547_",
    "_07710_",
    "_07715_",
    "_07720_",
    "_07719_",
    "_07722_",
    "_08450_",
    "_08448_",
    "_08561_",
    "_08575_",
    "_08584_",
    "_08590_",
    "_08598_",
    "_08601_",
    "_08608_",
    "remap3848",
    "_08617_",
    "_08622_",
    "_09057_",
    "_09056_",
    "_09060_",
    "_08792_",
    "_08796_",
    "_08932_",
    "_08935_",
    "_08936_",
    "_06382_",
    "_08943_",
    "_08947_",
    "_08949_",
    "_08952_",
    "_08956_",
    "_08959_",
    "_08960_",
    "_09114_",
    "_09035_",
    "_08728_",
    "_08730_",
    "_08743_",
    "_08748_",
    "_08757_",
    "_08760_",
    "_08767_",
    "_08736_",
    "_08770_",
    "_08769_",
    "_08774_",
    "_08643_",
    "_08653_",
    "_08666_",
    "_08672_",
    "_08682_",
    "_08692_",
    "_08704_",
    "_08710_",
    "_08722_",
    "_09030_",
    "_08515_",
    "_09116_",
    "_09039_",
    "remap3756",
    "_08984_",
    "_08989_",
    "_09051_",
    "_09052_",
    "_09079_",
    "_07706_",
    "_07695_",
    "_07698_",
    "_08498_",
    "_08497_",
    "_08543_",
    "_07708_",
    "_07718_",
    "_07712_",
    "_07717_",
    "_08554_",
    "_08566_",
    "_08583_",
    "_08582_",
    "_08589_",
    "rebuffer3837",
    "_08588_",
    "_08600_",
    "_08607_",
    "_08615_",
    "remap3859",
    "_08621_",
    "_08791_",
    "_08795_",
    "_08930_",
    "_08931_",
    "_08946_",
    "_08950_",
    "_06380_",
    "_09034_",
    "_08715_",
    "_08729_",
    "_08742_",
    "_08747_",
    "_08732_",
    "_08750_",
    "_08752_",
    "_08756_",
    "_08751_",
    "_08763_",
    "_08766_",
    "_08773_",
    "_08638_",
    "_08642_",
    "_08647_",
    "_08652_",
    "_08658_",
    "_08665_",
    "_08669_",
    "_08671_",
    "_08677_",
    "_08681_",
    "_08686_",
    "_08691_",
    "_08698_",
    "_08703_",
    "_08707_",
    "_08709_",
    "_08713_",
    "_08721_",
    "_09028_",
    "_08548_",
    "_09029_",
    "_08514_",
    "_09115_",
    "_06356_",
    "_09037_",
    "_09038_",
    "rebuffer2996",
    "_08983_",
    "_06355_",
    "_09050_",
    "_07697_",
    "_08493_",
    "_08492_",
    "_08542_",
    "_08540_",
    "_07714_",
    "_07709_",
    "_08579_",
    "_08581_",
    "_08606_",
    "_08605_",
    "_08599_",
    "_08614_",
    "remap3845",
    "_08929_",
    "_06379_",
    "_08940_",
    "_08735_",
    "_08746_",
    "_08637_",
    "_08738_",
    "_08739_",
    "_08755_",
    "_08762_",
    "_08772_",
    "_08636_",
    "_08648_",
    "_08651_",
    "_08657_",
    "_08661_",
    "_08663_",
    "_08664_",
    "_08656_",
    "_08670_",
    "_08675_",
    "_08680_",
    "_08687_",
    "_08690_",
    "_08699_",
    "_08702_",
    "_08697_",
    "_08701_",
    "_08708_",
    "_08719_",
    "_08720_",
    "_08538_",
    "_08546_",
    "_09113_",
    "rebuffer1995",
    "_08982_",
    "_07696_",
    "_08490_",
    "_08486_",
    "_08537_",
    "_08536_",
    "_08534_",
    "_07703_",
    "_08571_",
    "_08580_",
    "_08595_",
    "_08612_",
    "_08613_",
    "_08587_",
    "_08596_",
    "_06378_",
    "_08734_",
    "_08727_",
    "_08631_",
    "_08737_",
    "_08765_",
    "_08745_",
    "_08635_",
    "_08650_",
    "_08660_",
    "_08655_",
    "_08641_",
    "_08679_",
    "_08685_",
    "_08689_",
    "_08684_",
    "_08696_",
    "_08718_",
    "_08488_",
    "_08484_",
    "_08480_",
    "_08533_",
    "_08553_",
    "_08578_",
    "_08574_",
    "_08586_",
    "_06373_",
    "_06377_",
    "_08726_",
    "_08630_",
    "_08764_",
    "_08744_",
    "_08646_",
    "_08674_",
    "_08717_",
    "_08482_",
    "_08472_",
    "_08479_",
    "_08530_",
    "_08532_",
    "_08569_",
    "_08565_",
    "_06372_",
    "_06376_",
    "_08725_",
    "_08628_",
    "_08754_",
    "_08761_",
    "_08570_",
    "remap3842",
    "_08645_",
    "_08633_",
    "_08716_",
    "_08481_",
    "_08523_",
    "_08528_",
    "_08531_",
    "_08564_",
    "_08714_",
    "_08753_",
    "remap3841",
    "_08700_",
    "_08475_",
    "_08520_",
    "_08522_",
    "_08527_",
    "_08526_",
    "_08712_",
    "_08741_",
    "_08688_",
    "_08473_",
    "_08518_",
    "_08513_",
    "_08521_",
    "_08695_",
    "_08678_",
    "_08517_",
    "_08512_",
    "_08516_",
    "_08485_",
    "_08659_",
    "_08676_",
    "_08511_",
    "_08470_",
    "_08649_",
    "_08632_",
]
reason = "the 383 named cells (3 of them registers that the patched RTL no longer has, taken off their scan chains) drove only the logic that the ECO replaced and were removed; 770 fillers gave way to the new cells, and the holes beside them were filled again"
