# Ondes-PLX functional mode

set mode func
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/test.sdc
source $constraints/ports.sdc
source $constraints/../build/longlife/longlife.sdc
source /opt/signoff/sdc.tcl
source $constraints/video.sdc
source $constraints/plot.sdc
source $constraints/axil.sdc
source $constraints/ssr.sdc
source $constraints/ssr_fifo.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
