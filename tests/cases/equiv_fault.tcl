# BUFFER TURNED INVERTER
# The buffer that drives redir_ready becomes the inverter of the same size.
foreach iterm [[[ord::get_db_block] findNet redir_ready] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
set buffer [[$driver getMaster] getName]
if {![regsub {^BUF} $buffer INV inverter]} { error "redir_ready is driven by $buffer, not a buffer" }
$driver swapMaster [[ord::get_db] findMaster $inverter]
puts "fault: [$driver getName] is $inverter, not $buffer"
