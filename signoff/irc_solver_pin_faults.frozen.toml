# ============================================================================
# irc_solver_pin_faults.frozen.toml
# Frozen layout of the ECO, generated
# ============================================================================

# Written by flow/common/eco_frozen.py from the ECO stage's change report;
# make writes it again after every ECO run.

[frozen]
start  = "build/eco/leakage/irc_solver/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_78473_",
    "hold5269",
    "hold6415",
    "hold6251",
    "hold5933",
    "hold6412",
    "hold5914",
    "hold6000",
    "hold6386",
    "hold6369",
    "hold6867",
    "hold6451",
    "hold5943",
    "hold6470",
    "hold6394",
    "hold5993",
    "hold5873",
    "hold6441",
    "hold5926",
    "hold5972",
    "hold6272",
    "hold6340",
    "hold6356",
    "hold5990",
    "_77903_",
    "hold6256",
    "remap3666",
    "remap3674",
    "_67708_",
    "_67710_",
    "_67712_",
    "_67714_",
    "_67715_",
    "remap3676",
    "remap3678",
    "remap3680",
    "remap3682",
    "remap3669",
    "remap3684",
    "remap3686",
    "remap3688",
    "_67690_",
    "_67692_",
    "_67694_",
    "_67696_",
    "_67698_",
    "_67700_",
    "_67702_",
    "remap3672",
    "remap4401",
    "_77890_",
    "_77905_",
    "hold5248",
    "hold5236",
    "_77909_",
    "remap3577",
    "_77912_",
    "_77914_",
    "_77915_",
    "hold5246",
    "hold5270",
    "hold5234",
    "hold5243",
    "hold5241",
    "_77922_",
    "hold5235",
    "hold5238",
    "_77894_",
    "_77896_",
    "_77897_",
    "hold5239",
    "_77900_",
    "_77902_",
    "hold5228",
    "remap4399",
    "rebuffer4504",
    "remap3665",
    "remap3673",
    "_67707_",
    "_67709_",
    "_67711_",
    "_67713_",
    "_67681_",
    "remap3675",
    "remap3677",
    "remap3679",
    "remap3681",
    "remap3668",
    "remap3683",
    "remap3685",
    "remap3687",
    "_67689_",
    "_67691_",
    "_67693_",
    "_67695_",
    "_67697_",
    "_67699_",
    "_67701_",
    "remap3671",
    "remap4400",
    "rebuffer2886",
    "rebuffer2898",
    "_77904_",
    "_77906_",
    "_77908_",
    "rebuffer2896",
    "rebuffer2897",
    "rebuffer2899",
    "rebuffer2900",
    "remap3578",
    "remap3579",
    "remap3560",
    "remap3580",
    "remap3581",
    "rebuffer2901",
    "_77923_",
    "remap3561",
    "rebuffer2884",
    "rebuffer2885",
    "rebuffer2888",
    "remap3562",
    "rebuffer2889",
    "rebuffer2887",
    "rebuffer3734",
    "remap3875",
    "remap4398",
    "remap3878",
    "remap3842",
    "_67680_",
    "remap3918",
    "remap3551",
    "_67677_",
    "remap3841",
    "rebuffer4498",
    "remap3630",
    "rebuffer4499",
    "rebuffer3701",
    "remap3917",
    "remap3822",
    "remap4388",
    "remap3826",
    "remap3629",
    "remap3821",
    "remap3765",
    "remap3768",
    "remap3769",
    "remap3609",
    "remap3864",
    "remap4474",
    "rebuffer3700",
    "remap3552",
    "remap3820",
    "remap3912",
    "remap3764",
    "remap3553",
    "remap3554",
    "_67635_",
    "remap3819",
    "_67671_",
    "remap4471",
    "rebuffer4502",
    "hold5872",
    "rebuffer3850",
    "remap4473",
    "remap4472",
    "rebuffer1998",
    "remap3543",
    "remap3544",
    "remap3545",
    "remap3546",
    "remap4469",
    "remap4470",
    "remap3556",
    "remap3559",
    "remap3557",
    "remap3558",
    "remap3555",
    "remap3538",
    "remap3539",
    "remap3542",
    "remap3541",
    "remap3540",
    "_67622_",
    "rebuffer3849",
    "rebuffer4449",
    "rebuffer1997",
    "rebuffer2747",
    "_67621_",
    "remap3483",
    "_67593_",
    "_67619_",
    "_67620_",
    "rebuffer3797",
    "_67591_",
    "remap3527",
    "_67618_",
    "remap4467",
    "remap3525",
    "remap3526",
    "remap4466",
    "_67605_",
    "remap4465",
    "remap3475",
    "_67615_",
    "_67594_",
    "remap4454",
    "remap3858",
    "remap3859",
    "_67596_",
    "_67597_",
    "_67602_",
    "_67603_",
    "_67604_",
    "remap4463",
    "_67601_",
    "remap4461",
    "remap4462",
    "remap4460",
    "_67599_",
    "remap3476",
    "remap4456",
    "remap4281",
    "remap3853",
    "remap3901",
    "remap3900",
    "remap3754",
    "remap3854",
    "remap4455",
    "_67606_",
    "_67607_",
    "_67611_",
    "_67609_",
    "_67610_",
    "rebuffer4017",
    "input3041",
    "rebuffer4018",
    "rebuffer3793",
]
reason = "the 237 named gates and buffers drove only the logic that the ECO replaced and were removed; 3069 fillers gave way to the new cells, and the holes beside them were filled again"
