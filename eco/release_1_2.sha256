33ac93cd50d269196f2ad96209c36e0279281975f644e9a0463a646541e88385  build/flow/6_final.def
c181c57acd4d3587ff8add24e7ba54c84b4db392f5aacbb4f261c22543e4dcd5  build/flow/6_final.odb
