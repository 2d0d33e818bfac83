# A slice with one register file macro removed

set macro [$slice findInst {g_bank\[2\].u_bank.u_ram_b.u_macro}]
odb::dbInst_destroy $macro
