# deliberate test bug: the scan input of the flop at position 500 of chain 7 is cut and tied low
# Reads the chain list first, then the netlist.
FNR == NR {
  split($0, field, "\t")
  if (field[1] == "7" && field[2] == "500") {
    name = field[3]
    gsub(/\\/, "", name)
  }
  next
}
!done {
  split($0, word, " ")
  if (name != "" && (word[2] == name || word[2] == "\\" name))
    found = 1
  if (found && sub(/\.SI\([^)]*\)/, ".SI(1'b0)"))
    done = 1
}
{ print }
