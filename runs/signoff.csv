name,figure,value
raster_partition,bench_readout_cycles,8192
raster_partition,bench_record_cycles,64.031
raster_partition,bench_record_cycles_n2,128.062
raster_partition,bench_record_cycles_n4,256.031
raster_partition,bench_record_cycles_n8,512
raster_partition,bench_virus_from_ns,14523
raster_partition,bench_virus_to_ns,54520
raster_partition,cell_area_um2,230940
raster_partition,core_area_um2,2.3188e+06
raster_partition,die_area_um2,2.33513e+06
raster_partition,excepted_endpoints,12
raster_partition,exceptions,12
raster_partition,hold_slack_ns,0.022217
raster_partition,max_delays_ns,3
raster_partition,period_ns,10
raster_partition,power_mw,32.3306
raster_partition,setup_slack_ns,0.229843
raster_partition,synth_cells,8263
raster_partition,timed_endpoints,13694
raster_partition,wire_length_um,832755
rasterizer,bench_readout_cycles,8192
rasterizer,bench_record_cycles,64.031
rasterizer,bench_record_cycles_n2,128.062
rasterizer,bench_record_cycles_n4,256.031
rasterizer,bench_record_cycles_n8,512
rasterizer,bench_virus_from_ns,14523
rasterizer,bench_virus_to_ns,54520
rasterizer,cell_area_um2,395514
rasterizer,core_area_um2,1.16833e+07
rasterizer,die_area_um2,1.17155e+07
rasterizer,excepted_endpoints,4072
rasterizer,exceptions,41
rasterizer,hold_slack_ns,-0.193972
rasterizer,max_delays_ns,10
rasterizer,period_ns,10
rasterizer,power_mw,151.223
rasterizer,setup_slack_ns,-0.80731
rasterizer,synth_cells,15179
rasterizer,timed_endpoints,31410
rasterizer,wire_length_um,1.60841e+06
