# clu_part: start cells that the link-mask ECO removed. Written by scripts/eco_except.py from
# build/eco/clu_part/reports/removed_cells.txt; do not edit by hand.
[frozen]
reason = "the gates of the old fan-in cones of the registers that the link-mask ECO changed: the stage copied each changed cone from the patched synthesis and swept the start gates that no longer drove anything (reports/removed_cells.txt of the ECO stage)"
except = [
    "_33514_",
    "_34061_",
    "_34067_",
    "_34148_",
    "_34153_",
    "_34163_",
    "_34164_",
    "_34171_",
    "_34173_",
    "_34178_",
    "_34182_",
    "_34183_",
    "_34184_",
    "_34191_",
    "_34198_",
    "_34201_",
    "_34204_",
    "_34205_",
    "_34209_",
    "_34213_",
    "_34217_",
    "_34221_",
    "_34222_",
    "_34225_",
    "_34228_",
    "_34231_",
    "_34234_",
    "_34235_",
    "_34238_",
    "_34241_",
    "_34244_",
    "_34247_",
    "_34248_",
    "_34257_",
    "_34260_",
    "_34263_",
    "_34266_",
    "_34267_",
    "_34270_",
    "_34273_",
    "_34276_",
    "_34279_",
    "_34280_",
    "_34285_",
    "_34288_",
    "_34291_",
    "_34294_",
    "_34295_",
    "_34298_",
    "_34301_",
    "_34304_",
    "_34307_",
    "_34308_",
    "_34309_",
    "_34310_",
    "_34311_",
    "_34312_",
    "_34313_",
    "_34314_",
    "_34315_",
    "_34316_",
    "_34317_",
    "_34318_",
    "_34321_",
    "_34324_",
    "_34327_",
    "_34330_",
    "_34331_",
    "_34332_",
    "_34333_",
    "_34334_",
    "_34335_",
    "_34336_",
    "_34337_",
    "_34338_",
    "_34339_",
    "_34340_",
    "_34342_",
    "_34343_",
    "_37962_",
    "_38045_",
    "_38056_",
    "_38103_",
    "_38184_",
    "_38195_",
    "_38242_",
    "_38277_",
    "_38325_",
    "_38335_",
    "_40595_",
    "_50978_",
    "_51604_",
    "_51605_",
    "_51606_",
    "_51775_",
    "_51776_",
    "_51777_",
    "_51778_",
    "_51948_",
    "_51949_",
    "_51950_",
    "_52118_",
    "_52119_",
    "_52120_",
    "_52288_",
    "_52289_",
    "_52290_",
    "_52291_",
    "_52461_",
    "_52462_",
    "_52463_",
    "_54153_",
    "_54171_",
    "_54172_",
    "_54173_",
    "_54174_",
    "_54175_",
    "_54176_",
    "_54177_",
    "_54178_",
    "_54179_",
    "_54180_",
    "_54181_",
    "_54182_",
    "_54183_",
    "_54184_",
    "_54187_",
    "_54188_",
    "_54191_",
    "_54192_",
    "_54193_",
    "_54201_",
    "_54202_",
    "_54203_",
    "_54204_",
    "_54208_",
    "_54209_",
    "_54210_",
    "_54211_",
    "_54212_",
    "_54213_",
    "_54217_",
    "_54218_",
    "_54219_",
    "_54220_",
    "_54221_",
    "_54222_",
    "_54223_",
    "_54224_",
    "_54225_",
    "_54226_",
    "_54227_",
    "_54228_",
    "_54229_",
    "_54230_",
    "_54231_",
    "_54232_",
    "_54233_",
    "_54234_",
    "_54237_",
    "_54238_",
    "_54239_",
    "_54240_",
    "_54241_",
    "_54242_",
    "_54243_",
    "_54244_",
    "_54245_",
    "_54246_",
    "_54247_",
    "_54248_",
    "_54249_",
    "_54250_",
    "_54251_",
    "_54252_",
    "_54253_",
    "_54254_",
    "_54454_",
    "_54468_",
    "_54470_",
    "_54471_",
    "_54472_",
    "_54473_",
    "_54474_",
    "_54475_",
    "_54476_",
    "_54477_",
    "_54478_",
    "_54479_",
    "_54480_",
    "_54481_",
    "_54482_",
    "_54483_",
    "_54484_",
    "_54487_",
    "_54488_",
    "_54493_",
    "_54494_",
    "_54495_",
    "_54503_",
    "_54504_",
    "_54505_",
    "_54506_",
    "_54507_",
    "_54510_",
    "_54511_",
    "_54512_",
    "_54513_",
    "_54514_",
    "_54515_",
    "_54516_",
    "_54520_",
    "_54521_",
    "_54522_",
    "_54523_",
    "_54524_",
    "_54525_",
    "_54526_",
    "_54527_",
    "_54528_",
    "_54529_",
    "_54530_",
    "_54531_",
    "_54532_",
    "_54533_",
    "_54534_",
    "_54535_",
    "_54536_",
    "_54537_",
    "_54540_",
    "_54541_",
    "_54542_",
    "_54543_",
    "_54544_",
    "_54545_",
    "_54546_",
    "_54547_",
    "_54548_",
    "_54549_",
    "_54550_",
    "_54551_",
    "_54552_",
    "_54553_",
    "_54554_",
    "_54555_",
    "_54556_",
    "_54557_",
    "_54962_",
    "_54963_",
    "_54964_",
    "_54965_",
    "_54966_",
    "_54967_",
    "_54968_",
    "_54969_",
    "_54970_",
    "_54971_",
    "_54972_",
    "_54973_",
    "_54974_",
    "_54975_",
    "_54976_",
    "_54977_",
    "_54978_",
    "_54979_",
    "_54980_",
    "_54981_",
    "_54982_",
    "_54983_",
    "_62275_",
    "_62276_",
    "_62280_",
    "_62281_",
    "_62285_",
    "_62286_",
    "_62291_",
    "_62292_",
    "_62293_",
    "_62297_",
    "_62298_",
    "_62302_",
    "_62303_",
    "_62489_",
    "_62491_",
    "_62492_",
    "_62493_",
    "_62494_",
    "_62495_",
    "_62496_",
    "_62497_",
    "_62498_",
    "_62499_",
    "fanout51890",
    "rebuffer47160",
    "rebuffer47161",
    "rebuffer47162",
    "rebuffer47163",
    "rebuffer47164",
    "rebuffer47165",
    "rebuffer47166",
    "rebuffer47167",
    "remap52565",
]
