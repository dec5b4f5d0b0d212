# One register of the partition takes its scan enable from advance, which the shift bench holds
# low, so the register captures its functional input and breaks its chain.
set register [$block findInst {band_q\[1\]_reg}]
set enable [$register findITerm SCE]
$enable disconnect
$enable connect [$block findNet advance]
