# Fingerprints of run R27's base, written by flow/eco/base_fingerprint.py
# (GDS times and SPEF dates blanked)
7140f1b1a74129c46120f2539dedcb207b6ffb6d6447505312da5c9cdda8d5c0  raster_partition/final/final.gds
a28106f8d4ca67c5c91cd226dfe7fac62c844700f95cebfab093b8ba4b3fb02a  raster_partition/final/final.def
42d71a0a9c9735a81fa0a743d77dc570ff6e075f59b3854420b0509526c92212  raster_partition/final/final.v
25ddbf316d0aef6d505281782073ad5bffe0788164729519bdffaf183771bb16  raster_partition/final/final.spef
cb3ecf299622cab3cca9060b2dd76707859cf331b1d7f426d1d817569d22cad0  raster_partition/views-final/raster_partition.lef
234eba3ca30aab745b04c373211dcc5940c31005a056e4d6b97388d27016371f  raster_partition/views-final/raster_partition_slow.lib
64bb7d1995d6e23ed04229e30da2fd19d7435f0210007462e8831c4288b1be45  raster_partition/views-final/raster_partition_typ.lib
cd992a0f80fb6f1037fc9b63b0f2df11c4d1a3dab11e35ceee19897760030d83  raster_partition/views-final/raster_partition_fast.lib
61981b5e94f6fafb0f4fb8d37ba61b6ea6ef4ce98539cde733ddd872220cb982  rasterizer/final/final.gds
6180aad8bc9120b1eb1ca5c90449ffdb85e0db5064e785591861fa570daef6b7  rasterizer/final/final.def
02916430da705964d2f513e33277840bc01e74bbecdc7e8d4b8b4f5ab243562c  rasterizer/final/final.v
09a042c26fc2bfadbd14aab574f5d32a8cc2d8f5af11d241a52424cffe62648c  rasterizer/final/final_slow.spef
1a998fb6958c8acda776fbaa50e1bfcda97bf7714ab3dd12875fe70c7c7d8abe  rasterizer/final/final_fast.spef
