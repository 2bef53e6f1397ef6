# Copies a SPEF without the nets named in the first file, which keep their estimates

FNR == NR { gsub(/\\/, ""); if (NF) skipped[$0] = 1; next }

/^\*NAME_MAP/ { in_map = 1 }
in_map && /^\*[A-Z]/ && !/^\*NAME_MAP/ { in_map = 0 }
in_map && NF == 2 { name = $2; gsub(/\\/, "", name); if (name in skipped) dropped[$1] = 1 }

/^\*D_NET/ { dropping = ($2 in dropped) }
!dropping { print }
/^\*END/ { dropping = 0 }
