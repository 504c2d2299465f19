run,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
link-s1,pob_link,synthesis,,,,,,5592.4,,36790,link-s2.rst
link-s2,pob_link,synthesis,,,,,,4944.3,,26310,link-s2.rst
link-p1,pob_link,detailed placement,-150.2,-745.4,-4935.1,,0,6577.8,53.8,38567,link-p1.rst
link-p2,pob_link,detailed placement,30.8,0.0,11.2,0.0993,0,6447.8,53.8,36715,link-p1.rst
link-p3,pob_link,detailed placement,62.9,0.0,10.7,0.0983,0,5985.0,54.1,28593,link-p4.rst
link-p4,pob_link,detailed placement,62.9,0.0,10.7,0.0983,0,5985.0,54.1,28593,link-p4.rst
top-p1,pob_top,detailed placement,-2547.8,-2547.8,8.8,0.0995,0,62759.9,60.6,84192,top-p1.rst
link-s3,pob_link,synthesis,,,,,,4587.4,,23974,link-p5.rst
link-p5,pob_link,detailed placement,55.9,0.0,10.9,0.0988,0,5447.2,52.9,26128,link-p5.rst
top-s2,pob_top,synthesis,,,,,,32692.9,,67480,top-p2.rst
top-p2,pob_top,detailed placement,50.3,0.0,-138.5,0.0985,0,55362.2,59.6,77775,top-p2.rst
bench-w1,pob_top,bench workload,,,,,,,,,bench-w1.rst
top-p3,pob_top,detailed placement,38.8,0.0,-122.2,0.0987,0,58408.2,59.8,77896,top-p3.rst
link-p6,pob_link,detailed placement,54.8,0.0,10.9,0.0994,0,5447.5,53.0,26128,top-p4.rst
top-p4,pob_top,detailed placement,62.5,0.0,-4.5,0.0989,0,55362.5,59.6,77782,top-p4.rst
bench-w2,pob_top,bench workload,,,,,,,,,bench-w2.rst
top-s3,pob_top,synthesis,,,,,,30181.7,,45689,top-s3.rst
top-p5,pob_top,detailed placement,45.0,0.0,-4.5,0.1000,0,52543.9,56.6,55459,top-p5.rst
