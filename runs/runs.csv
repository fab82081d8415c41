run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
scan-replace-supplies,scan,,,,,,,scan_replace crashed on connected supply pins
place-dpl-channel-blockage,place,,,,0.099,,,862 cells not legalized under partial channel blockages
place-id-strap-crossing,place,-4.085,-8.024,,0.099,,,id_strap timed against apb_pclk into core registers
place-apb-targets,place,0.172,0.000,,0.099,,,APB bounds and repair_timing; response pass-through 1.528 ns
place-apb-port-buffers,place,0.141,0.000,0.052,0.099,,604395,all four APB budgets met; hold with ideal clocks; no slew or cap violations
