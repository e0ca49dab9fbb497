# Under the functional case analysis scan_en is a constant, which repair
# leaves alone, so its 3,000 scan flops and clock gates would stay on one
# net. The case analysis is lifted for repair in this step only.
unset_case_analysis [get_ports scan_en]
