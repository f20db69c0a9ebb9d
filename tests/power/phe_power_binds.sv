// Power probes of the testbench

// activity window
bind phe_top_tb phe_power_window u_power_window ();

// memory enables
bind fakeram7_64x256 phe_sram_idle_check u_idle_check (.enable(ce_in));
bind fakeram7_64x28 phe_sram_idle_check u_idle_check (.enable(ce_in));
bind fakeregfile_128x64 phe_sram_idle_check u_read_idle_check (.enable(ren_in));
bind fakeregfile_128x64 phe_sram_idle_check u_write_idle_check (.enable(wen_in));
