/^SPECIALNETS/,/^END SPECIALNETS/{
0,/^ *NEW M5 /{/^ *NEW M5 /d}
}
