# Layout picture from a DEF
source flow/lefs.tcl
read_def $::env(DEF)

# Rails and SRAM straps hidden, so the cells show
save_image -width $::env(WIDTH) -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} $::env(IMAGE)
