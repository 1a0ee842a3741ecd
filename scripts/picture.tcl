# layout picture of a routed level: env DEF, LEFS (tech first), OUT, WIDTH in pixels
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(OUT)
