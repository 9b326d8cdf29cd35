# SDRAM channel logic against an earlier commit

# read the earlier version
read_slang -D SYNTHESIS old/sdram_ctrl.sv old/sdram_wdma.sv old/sdram_rdma.sv old/sdram_test.sv old/sdram_core.sv old/fanout_register.sv --top sdram_core
hierarchy -top sdram_core
proc; flatten; memory -nomap; memory_map; opt_clean
tee -q -o gold_regs.txt select -list t:*dff* %x:+[Q] w:* %i
async2sync
rename sdram_core gold
design -stash gold

# read the working tree
read_slang -D SYNTHESIS new/sdram_ctrl.sv new/sdram_wdma.sv new/sdram_rdma.sv new/sdram_test.sv new/sdram_core.sv new/fanout_register.sv --top sdram_core
hierarchy -top sdram_core
proc; flatten; memory -nomap; memory_map; opt_clean
tee -q -o gate_regs.txt select -list t:*dff* %x:+[Q] w:* %i
async2sync
rename sdram_core gate
design -stash gate

# match every register and port by name and prove each match
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
tee -o status.txt equiv_status
equiv_status -assert
