# Final parasitics of a level, extracted as the sign-off extracts them: the final DEF on its LEFs, then one extraction
# written for each corner

source flow/common/kit.tcl
source flow/common/extract.tcl

read_kit_lefs
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
extract_corners $::env(EXTRACT_PREFIX)
