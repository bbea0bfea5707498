# Bad input for the scan order check: the first two scan flops of a netlist trade
# names, so that each chain still shifts through but two flops change places
/^ *SDFH[^ ]* [^ ]* *(/{
  :next
  N
  /\n *SDFH[^ ]* [^ ]* *(/!b next
  s/^\( *SDFH[^ ]* \)\([^ ]*\)\( *(.*\n *SDFH[^ ]* \)\([^ ]*\)\( *(\)/\1\4\3\2\5/
  :rest
  n
  b rest
}
