#!/bin/sh
# Scan port check, clean and on two broken copies of the database
db=${1:?usage: $0 DB [WORK]}
work=${2:-$(mktemp -d)}
script=$(dirname "$0")/check_scan_ports.tcl
status=0
mkdir -p "$work"

# Broken copies
# Mode si moves the first scan flop's D pin onto the scan_in[0] net, and mode se moves its SE pin
# onto its own D net. The database given is only read.
cat > "$work/break.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set port [$block findBTerm {scan_in[0]}]
if {$flop eq "" || $port eq "NULL"} {
    puts "break: no scan flop or no scan_in\[0\] in $::env(SCAN_DB)"
    exit 1
}
if {$::env(BREAK) eq "si"} {
    set pin [$flop findITerm D]
    set net [$port getNet]
} else {
    set pin [$flop findITerm SE]
    set net [[$flop findITerm D] getNet]
}
puts "break $::env(BREAK): [$flop getName]/[[$pin getMTerm] getName] moved to net [$net getName]"
$pin disconnect
$pin connect $net
write_db $::env(BROKEN_DB)
EOF

run() {
    output=$(SCAN_DB=$1 openroad -exit -no_init -no_splash -threads 1 "$script" 2>&1)
    code=$?
    printf '%s\n' "$output"
    verdict=$(printf '%s\n' "$output" | tail -n 1)
}

run "$db"
if [ $code -eq 0 ] && [ "$verdict" = "scan ports: PASS" ]; then
    echo "clean run: PASS as expected"
else
    echo "clean run: expected PASS, got exit $code"
    status=1
fi

for mode in si se; do
    broken=$work/broken_$mode.odb
    if ! SCAN_DB=$db BREAK=$mode BROKEN_DB=$broken openroad -exit -no_init -no_splash -threads 1 "$work/break.tcl" \
        || [ ! -s "$broken" ]; then
        echo "break $mode: no broken copy written"
        status=1
        continue
    fi
    run "$broken"
    case $code:$verdict in
        0:*) echo "break $mode: expected FAIL, got exit 0"; status=1 ;;
        *:"scan ports: FAIL ("*) echo "break $mode: FAIL as expected" ;;
        *) echo "break $mode: exit $code without a verdict"; status=1 ;;
    esac
done
exit $status
