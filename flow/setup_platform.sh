#!/bin/sh
# Run-time copy of the ASAP7 platform
set -eu

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram7_2048x39"

echo "setup_platform: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# Remove the withdrawn node-store shape from every view
for view in lef/$withdrawn.lef lib/NLDM/$withdrawn.lib verilog/$withdrawn.v; do
    if [ ! -e "$target_dir/$view" ]; then
        echo "setup_platform: ERROR: expected $view in the kit, not found" >&2
        exit 1
    fi
    rm -f "$target_dir/$view"
    echo "setup_platform: removed $view"
done

# Drop its entry from the generator's macro list
sed -i "/\"name\": \"$withdrawn\"/d" "$target_dir/fakeram.cfg"
perl -0pi -e 's/\},(\s*\])/}$1/' "$target_dir/fakeram.cfg"

# Give the fast corner its own copy of each typical-only macro view, since a
# timer session can load one library name only once
for master in fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64; do
    sed "1s/^library *( *$master *)/library (${master}_fast)/" \
        "$target_dir/lib/NLDM/$master.lib" > "$target_dir/lib/NLDM/${master}_fast.lib"
    if ! head -1 "$target_dir/lib/NLDM/${master}_fast.lib" | grep -q "${master}_fast"; then
        echo "setup_platform: ERROR: could not rename the library in $master.lib" >&2
        exit 1
    fi
done
echo "setup_platform: wrote fast-corner copies of the macro views"

# Fail if any file still names it
leftover=$(grep -rl "$withdrawn" "$target_dir" || true)
if [ -n "$leftover" ]; then
    echo "setup_platform: ERROR: $withdrawn still named in:" >&2
    echo "$leftover" >&2
    exit 1
fi
echo "setup_platform: $withdrawn is absent from $target_dir"
