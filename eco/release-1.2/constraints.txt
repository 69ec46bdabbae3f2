# Written by make constraints-record at commit 52fa835: each 800 MHz mode file's
# constraints on the synthesized design as the timer writes them back (sha256, lines).
constraints/csc_tile.sdc bef5468170430e738320ea926fbc254ab85716d3a9861019c63978297412b4d9 985
constraints/csc_tile_func.sdc 917cc5078956a320d31b3cafc5a6140ebf99fca67661eae223562b7cdbe67557 987
constraints/csc_tile_shift.sdc dceb10c41c3d0ef7ebf9a565d995a10362f1b5908256a2756cb8801059e43d0e 987
constraints/csc_tile_views.sdc e47d8ad344ab9f18774ac9b52fef2697fc541a3b582670e2ec6203c07d372b86 783
constraints/begonia_csc.sdc 5ee570e66f7c6f5d287da78f3f742c20a102f3780272d1bfc517d2309f229aa6 2235
constraints/begonia_csc_func.sdc 8348fc2fe13dfe6147cf89c2e0df13eba932c40a781e6560f92a69b6f3056dad 2237
constraints/begonia_csc_shift.sdc cde455bece4290b94aaf68e9ac821454107e1a2fe98ebee41fc8e9600ec273b1 2237
