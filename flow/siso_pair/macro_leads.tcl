# Release 2.0's lead of each parity bank's clock pin over its earliest
# wrapper register at the fast corner, in ns, as its clock tree stage
# reported it on the layouts of 87aa145. The stage fails below these.
set release_macro_leads {
  u_parity0.u_sram 0.239
  u_parity1.u_sram 0.314
}
