add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# M7 straps alternate between the nets every 2.7 um, so the SoC's M8 straps
# (every 40 um) cross several of each net. The rails reach M7 by stacked vias
# because M6 runs parallel to them. At 10.8 um a net, M7 and the rails between
# its stacks gave a static drop of 3.16% on VDD and 2.60% on VSS against 2%.
# M7.W.2 and M7.W.3 allow no strap wider than 0.608 um, so the pitch was
# halved instead of the straps widened.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
# The stack's cuts stand 0.08 um apart (V6 cuts are 34 x 32 nm and need 45 nm
# between them; pdngen's own pitch left 32 nm, 32,194 V6.S markers in the
# first sign-off), and at most four columns keep its M5 landing under the
# 480 nm that M5.W.2 allows (0.488 um, 4,634 markers).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 4

# feedback sram grid
# The macro's M4 rails run along its width, so M5 straps pick them up and M6
# straps carry them to M7. The M5 straps stay 1.5 um clear of the pin edge,
# so that no via lands next to a pin. The halo keeps the core grid's stacks
# 2.1 um clear of the sides only. With it on the north and south as well, the
# rails along those edges had no stack for up to 97 um, and a clock buffer
# above the upper row dropped 18.5 mV on VDD.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {2.1 0.0 2.1 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.55
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.466
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}

# lane grid
# The lanes' M6 straps are their supply pins, fed only where the top's M7
# straps cross them. The halo keeps the core grid's stacks 1 um clear of the
# lanes' sides, but none on the north and south: there the rows run the full
# width just above and below the lanes, and with a 1 um halo their first rails
# got no stack within 1 um of the lanes' tops, leaving rails fed only through
# hundreds of um of M1 and M2 (137% drop on VDD at the north edge in the first
# sign-off).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells zfp_lane -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.08 0.08}
