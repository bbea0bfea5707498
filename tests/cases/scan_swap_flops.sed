# Bad input for the scan order check: the SI connections of the first two scan flops
# of a netlist swapped
/\.SI(/{
  :next
  N
  /\n.*\.SI(/!b next
  s/\.SI(\([^)]*\))\(.*\)\.SI(\([^)]*\))/.SI(\3)\2.SI(\1)/
  :rest
  n
  b rest
}
