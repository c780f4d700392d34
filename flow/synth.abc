strash
dch -f
map -B 0.9
topo
buffer
upsize
dnsize
stime -p
