rtl-timeout-flag.patch
rtl-revision.patch
