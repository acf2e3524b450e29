6deb9222209603aecb0364ded50d4e17d0a0510478f263ceee89123d6a4094ce  sf_slice/layout/10_eco.def
c8633ce38f96207909237225c7be0def26a2924928d7046625f433764d9f418e  sf_slice/layout/final.def
8dcefeb0882f8d1b2d3824c3d9adc73b067753408b4a963512e3ff2937289478  sf_slice/layout/final.v
35552ff19d31ebc513523fc6384e89dfa96d65e6e1048877b03f10ae270e4d86  sf_slice/final.gds
aeeac9a92ca96237aa5c81b19c55152d431f81a07f80b6ef374274b600372311  sf_slice/views/sf_slice.lef
e9e5fc374f222a0a57e8f70b747367638293c5e00a7ca0e4bc67d918096ee5bd  sf_slice/views/sf_slice.v
a0d1554781c03d15a9d6ce9ca4868befd417b6860c4064f6ba377e847ade978a  sf_slice/views/sf_slice.sdc
da6434ae96166e1f6641be22d1bc2973fc265f449d4d0c98cf6ae268915bb29c  sf_slice/views/sf_slice_shift.sdc
f7b878a914746bdd7298a2c81e6dba53602b447f16e47e0eb25c21a88cadd3a7  sf_slice/views/sf_slice_ss.lib
609b5e839af78d15d6c2be4e2e07095b2f5485fd11d2657a65c2eb216f387e86  sf_slice/views/sf_slice_ss.spef
7c63d14ab5853d3ee3d2f44329a6ed17b817d9d098680a8f586081318df3c231  sf_slice/views/sf_slice_tt.lib
9075d0cfe438d244cc5c4697e3a1c005ab243f1e7199ff0848b694431c24aabf  sf_slice/views/sf_slice_tt.spef
d84a4e0b3d32b7568e73fecdbac717fc81eb6789d7da355c4fb9ee5a10e5667e  sf_slice/views/sf_slice_ff.lib
62df8ffd8af3f84461953ac4abdeffd7ae26db22edb22af1ac79fbc5c8ac0f13  sf_slice/views/sf_slice_ff.spef
19724a4b6da11642684a8640295c56f6e01eec953045928620915960b62c8ba8  snoop_filter/layout/final.def
c8bdb7939b08221abfc58294ea8e9e9fd7685039174fe2fe4bf82af3675b3800  snoop_filter/layout/final.v
a07c871bb30f7eb9a4b91f8740919b4f94e48ceb2d08f698097e4c7ba04840e9  snoop_filter/layout/bumps.toml
8a5ff2e8f01e0502ec4fcb74551c0ade3b67aea91f4d15143e79beb566e55e5c  snoop_filter/final.gds
41a1362f3e8c7ff10b4f645e3c8aa31b79b8487d55c11e46532708f86d2317d4  snoop_filter/views/snoop_filter.lef
df5253ffa5e74903757c2f7e225ff29c4bd5e07bec02972ad61410d94f4a9cb6  snoop_filter/views/snoop_filter.v
274be4540cd7caf1da5c636c9dd458fe58ead745d0f4aa2e12d2ea31fd49d755  snoop_filter/views/snoop_filter.sdc
b41360402c18173deba3eb86d52ab739268a6ef1f5b3412b9eb3189d9ba13b40  snoop_filter/views/snoop_filter_shift.sdc
4fe1b81553f8609e3d0913c274e4a87d3939cf7b855cf3683abd7b89ddd17b8b  snoop_filter/views/snoop_filter_ss.lib
824cd4d2c86dd5b65b5995a1b13c20111c8892186f6099412591c6338ff21288  snoop_filter/views/snoop_filter_ss.spef
0982ee16680e745f05054d55267810740299c05247a79ebd1b27ab5005a3df1d  snoop_filter/views/snoop_filter_tt.lib
49dad79e6242a43ed8a8b8ee57ea027034c2e0da19541152028ac9ff13db55d9  snoop_filter/views/snoop_filter_tt.spef
3e65f1aa4e95ef89c2ae15300be603ac473bee5c7da9d60a6dc7f983af50ca31  snoop_filter/views/snoop_filter_ff.lib
f53cd88402d75a9387b487e6b1d07b7e717b15e6e31c49ac5bd6f1066eca3bbf  snoop_filter/views/snoop_filter_ff.spef
