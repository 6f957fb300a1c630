s/^  set core_to_apb \[crossing_registers core_clk .*/  set core_to_apb [all_registers -clock core_clk]/
s/^  set apb_to_core \[crossing_registers apb_pclk .*/  set apb_to_core [all_registers -clock apb_pclk]/
