# design.json of release 1.2: the patched RTL and testbench under $prefix
.files |= map($prefix + .)
| .bench.files |= map($prefix + .)
