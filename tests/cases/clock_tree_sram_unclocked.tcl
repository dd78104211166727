# Clock tree bad case
# expect: A_CLK is [0-9.-]* ns ahead of the register mean, outside

# take the first track SRAM's clock pin off its clock net
set macro [lindex [lmap inst [$block getInsts] {expr {[string match *512x64* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
[$macro findITerm A_CLK] disconnect
