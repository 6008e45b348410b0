# Release 1.1 results (commit 65aa073), written by eco/manifest.py from a build of that commit
# Paths count from build/; a GDS file is hashed without its date records
d1a5e2379fcb64806b1873146880c01c5488926988d8fb80ecd3c832bb80221f  jpe_top/7_eco.v
51da095627ba54082ba68fcbe116586b061bd6807d27fee1e08eed0a271b56a2  jpe_top/7_eco.def
ec7e446a6e016db0ee363fcdae1efae629a87c38291ced1af1f775356d6d5cb0  jpe_top/7_eco_ss.spef
ec7e446a6e016db0ee363fcdae1efae629a87c38291ced1af1f775356d6d5cb0  jpe_top/7_eco_ff.spef
gds:5cd95183c1c820b33cb25a593848ed4dc606e99bf3b41cccc033f3fcdab0c92e  jpe_top/7_eco.gds
