# Bad input for the scan shift simulation: chain 0 of a chain report a tenth as long
s/^\(chain  *0  *[a-z_]*  *[0-9]*\)[0-9] flops/\1 flops/
