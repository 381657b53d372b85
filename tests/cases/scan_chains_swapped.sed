# scan_chains_swapped.sed : first two registers of chain 3 swapped
# expect: chain 3 position 0
/^chain 3 /{
n
N
s/\(.*\)\n\(.*\)/\2\n\1/
}
