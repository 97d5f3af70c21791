#!/usr/bin/env bash
# Netlist from a layout database

set -u -o pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE.odb NETLIST.v"
  exit 2
fi
database=$1
netlist=$2
laypnr=${LAYPNR:-$(command -v laypnr)}

fail() {
  echo "write_netlist: $*"
  exit 1
}

[ -n "$laypnr" ] && [ -x "$laypnr" ] || fail "laypnr is not on PATH"
[ -f "$database" ] || fail "no database $database"
mkdir -p "$(dirname "$netlist")" || fail "cannot make the folder of $netlist"

# Write to a temporary name, so a failed run leaves no netlist behind
script="$netlist.tcl"
printf 'read_db {%s}\nwrite_verilog {%s.new}\n' "$database" "$netlist" > "$script"
echo "write_netlist: $database to $netlist"
rm -f "$netlist.new"
"$laypnr" -no_splash -exit "$script" > "$netlist.log" 2>&1 || { cat "$netlist.log"; fail "laypnr failed"; }
[ -s "$netlist.new" ] || { cat "$netlist.log"; fail "laypnr wrote no netlist"; }
mv "$netlist.new" "$netlist"
echo "write_netlist: wrote $netlist, $(wc -c < "$netlist") bytes"
