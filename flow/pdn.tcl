# Power grid

source flow/common.tcl
set_thread_count $threads
read_db $out/3_scan.odb

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps M5 to M9, block pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set settings $strap($layer)
    add_pdn_stripe -grid core -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts of the default V6 and V8 arrays stand closer than the deck allows
# (45 nm on V6), so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their supply pins are M4 bars across the whole width, reached
# from M5 straps of their own that join the core grid on M6. The core grid
# keeps the halo clear beside a macro, but runs its M5 straps down to the
# macro's top and bottom edges: cut back by the halo there, they missed the
# first row rail above a macro, which cells in the halo's last row share, and
# that rail was fed only from its ends, 45 um apart above a macro pair (run S4:
# 2.66% drop on VDD at a clock buffer on it, against 0.6% on the rails beside).
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report [stage_log pdn_failed_vias.txt]

# Every cell and macro must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [stage_log pdn_$net.rpt]
}

write_db $out/4_pdn.odb
write_def $out/4_pdn.def
