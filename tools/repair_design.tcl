# repair_design that also buffers the nets of ports under case analysis (scan_en, test_mode), which the plain
# command leaves with all their loads
repair_design -case_ports
