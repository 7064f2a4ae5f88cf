# Flow check on a small unit

`flow_probe.sv` carries the front-end data bus into the QSPI clock domain
through `push_link` and shifts it out on `qspi_io`. Its ports carry the
image's port names, so the image's LPF places them and constrains both
clocks (fe_up_clk at 40 MHz, qspi_sck at 50 MHz). `scripts/flow_unit.sh`
synthesizes it with `syn/synth.ys` and places and routes it with the
floorplan, router settings and clock script of the image's flow.
