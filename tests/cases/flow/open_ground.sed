s/-pin_pattern {^VSS\$}/-pin_pattern {^VSSX$}/
