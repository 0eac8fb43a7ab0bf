# clu_top: start cells that the link-mask ECO removed. Written by scripts/eco_except.py from
# build/eco/clu_top/reports/removed_cells.txt; do not edit by hand.
[frozen]
reason = "the gates of the old fan-in cones of the registers that the link-mask ECO changed: the stage copied each changed cone from the patched synthesis and swept the start gates that no longer drove anything (reports/removed_cells.txt of the ECO stage)"
except = [
    "_09409_",
    "_09410_",
    "_09416_",
    "_09419_",
    "_10929_",
    "_10930_",
    "_10931_",
    "_10943_",
    "_10944_",
    "_10945_",
    "_10946_",
    "_10947_",
    "_10948_",
    "_10949_",
    "_10950_",
    "_10951_",
    "_10952_",
    "_10953_",
    "_10954_",
    "_10955_",
    "_10956_",
    "_10957_",
    "_10958_",
    "_10959_",
    "_10960_",
    "_10961_",
    "_10962_",
    "_10963_",
    "_10964_",
    "_10965_",
    "_10966_",
    "_10967_",
    "_10968_",
    "_10969_",
    "_10970_",
    "_10971_",
    "_10972_",
    "_10973_",
    "_10974_",
    "_10975_",
    "_10976_",
    "_10977_",
    "_10978_",
    "_10979_",
    "_10980_",
    "_10981_",
    "_10982_",
    "_10983_",
    "_10984_",
    "_10985_",
    "_10987_",
    "_10990_",
    "_10991_",
    "_10999_",
    "_11000_",
    "_11001_",
    "_11002_",
    "_11003_",
    "_11004_",
    "_11032_",
    "_11033_",
    "_11034_",
    "_11035_",
    "_11036_",
    "_11037_",
    "_11038_",
    "_11039_",
    "_15155_",
    "_15156_",
    "_15157_",
    "_15158_",
    "_15159_",
    "_15160_",
    "_15161_",
    "_15162_",
    "_15163_",
    "_16054_",
    "_16056_",
    "_16057_",
    "_16060_",
    "_16061_",
    "_16064_",
    "_16065_",
    "_16068_",
    "_16069_",
    "_16626_",
    "_16627_",
    "_16714_",
    "_16715_",
    "_16718_",
    "fanout25379",
    "fanout25434",
    "fanout25466",
    "fanout25479",
    "fanout25485",
    "rebuffer26077",
    "remap26278",
]
