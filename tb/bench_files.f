+incdir+tb
tb/phy/phy_link_pkg.sv
tb/bench_pkg.sv
tb/uddevalla_ref_pkg.sv
tb/sata_drive_pkg.sv
tb/usb_host_pkg.sv
tb/phy/usb_phy.sv
tb/phy/sata_phy.sv
tb/mcu_model.sv
tb/uddevalla_tb.sv
