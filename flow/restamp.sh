#!/bin/bash
# Give each unchanged tracked file the time of its last commit
# A fresh checkout dates every file now, which would make every built stage look stale. With commit
# times, a stage is rebuilt only when the content of one of its inputs has changed since it was built.
cd "$(dirname "$0")/.."
git ls-files -z | while IFS= read -r -d '' file; do
    if [ -f "$file" ] && [ ! -L "$file" ] && git diff --quiet HEAD -- "$file"; then
        touch -d "@$(git log -1 --format=%ct -- "$file")" "$file"
    fi
done
