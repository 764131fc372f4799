rtl-timeout-flag.patch
rtl-revision.patch
model-timeout-flag.patch
bench-timeout-flag.patch
