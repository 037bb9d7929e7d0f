# Release 2.0's lead of each LLR bank's clock pins over its earliest
# wrapper register at the fast corner, in ns, as its clock tree stage
# reported it on the layouts of 87aa145. The stage fails below these.
set release_macro_leads {
  u_bank0.u_sram 0.421
  u_bank1.u_sram 0.425
  u_bank2.u_sram 0.404
  u_bank3.u_sram 0.432
  u_bank4.u_sram 0.374
  u_bank5.u_sram 0.438
  u_bank6.u_sram 0.381
  u_bank7.u_sram 0.419
}
