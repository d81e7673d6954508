# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_6: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 63.584], ["M6", 3.080, 63.584], ["M6", 5.080, 63.584], ["M6", 1.080, 61.984], ["M6", 3.080, 61.984], ["M6", 5.080, 61.984], ["M6", 1.080, 60.384], ["M6", 3.080, 60.384], ["M6", 5.080, 60.384], ["M6", 1.080, 58.784], ["M6", 3.080, 58.784], ["M6", 5.080, 58.784], ["M6", 1.080, 57.184], ["M6", 3.080, 57.184], ["M6", 5.080, 57.184], ["M6", 1.080, 55.584], ["M6", 3.080, 55.584], ["M6", 5.080, 55.584], ["M6", 1.080, 53.984], ["M6", 3.080, 53.984], ["M6", 5.080, 53.984], ["M6", 1.080, 52.384], ["M6", 3.080, 52.384], ["M6", 5.080, 52.384], ["M6", 1.080, 50.784], ["M6", 3.080, 50.784], ["M6", 5.080, 50.784], ["M6", 1.080, 49.184], ["M6", 3.080, 49.184], ["M6", 5.080, 49.184], ["M6", 1.080, 47.584], ["M6", 3.080, 47.584], ["M6", 5.080, 47.584], ["M6", 1.080, 45.984], ["M6", 3.080, 45.984], ["M6", 5.080, 45.984], ["M6", 36.888, 12.924], ["M6", 38.888, 12.924], ["M6", 40.888, 12.924], ["M6", 42.888, 12.924], ["M6", 44.888, 12.924], ["M6", 46.888, 12.924], ["M6", 48.888, 12.924], ["M6", 50.888, 12.924], ["M6", 52.888, 12.924], ["M6", 54.888, 12.924], ["M6", 56.888, 12.924], ["M6", 36.888, 11.324], ["M6", 38.888, 11.324], ["M6", 40.888, 11.324], ["M6", 42.888, 11.324], ["M6", 44.888, 11.324], ["M6", 46.888, 11.324], ["M6", 48.888, 11.324], ["M6", 50.888, 11.324], ["M6", 52.888, 11.324], ["M6", 54.888, 11.324], ["M6", 56.888, 11.324], ["M6", 36.888, 9.724], ["M6", 38.888, 9.724], ["M6", 40.888, 9.724], ["M6", 42.888, 9.724], ["M6", 44.888, 9.724], ["M6", 46.888, 9.724], ["M6", 48.888, 9.724], ["M6", 50.888, 9.724], ["M6", 52.888, 9.724], ["M6", 54.888, 9.724], ["M6", 56.888, 9.724], ["M6", 36.888, 8.124], ["M6", 38.888, 8.124], ["M6", 40.888, 8.124], ["M6", 42.888, 8.124], ["M6", 44.888, 8.124], ["M6", 46.888, 8.124], ["M6", 48.888, 8.124], ["M6", 50.888, 8.124], ["M6", 52.888, 8.124], ["M6", 54.888, 8.124], ["M6", 56.888, 8.124], ["M6", 36.888, 6.524], ["M6", 38.888, 6.524], ["M6", 40.888, 6.524], ["M6", 42.888, 6.524], ["M6", 44.888, 6.524], ["M6", 46.888, 6.524], ["M6", 48.888, 6.524], ["M6", 50.888, 6.524], ["M6", 52.888, 6.524], ["M6", 54.888, 6.524], ["M6", 56.888, 6.524], ["M6", 36.888, 4.924], ["M6", 38.888, 4.924], ["M6", 40.888, 4.924], ["M6", 42.888, 4.924], ["M6", 44.888, 4.924], ["M6", 46.888, 4.924], ["M6", 48.888, 4.924], ["M6", 50.888, 4.924], ["M6", 52.888, 4.924], ["M6", 54.888, 4.924], ["M6", 56.888, 4.924], ["M6", 36.888, 3.324], ["M6", 38.888, 3.324], ["M6", 40.888, 3.324], ["M6", 42.888, 3.324], ["M6", 44.888, 3.324], ["M6", 46.888, 3.324], ["M6", 48.888, 3.324], ["M6", 50.888, 3.324], ["M6", 52.888, 3.324], ["M6", 54.888, 3.324], ["M6", 56.888, 3.324], ["M6", 36.888, 1.724], ["M6", 38.888, 1.724], ["M6", 40.888, 1.724], ["M6", 42.888, 1.724], ["M6", 44.888, 1.724], ["M6", 46.888, 1.724], ["M6", 48.888, 1.724], ["M6", 50.888, 1.724], ["M6", 52.888, 1.724], ["M6", 54.888, 1.724], ["M6", 56.888, 1.724], ["M6", 36.888, 113.584], ["M6", 38.888, 113.584], ["M6", 40.888, 113.584], ["M6", 42.888, 113.584], ["M6", 44.888, 113.584], ["M6", 46.888, 113.584], ["M6", 48.888, 113.584], ["M6", 50.888, 113.584], ["M6", 52.888, 113.584], ["M6", 54.888, 113.584], ["M6", 56.888, 113.584], ["M6", 36.888, 111.984], ["M6", 38.888, 111.984], ["M6", 40.888, 111.984], ["M6", 42.888, 111.984], ["M6", 44.888, 111.984], ["M6", 46.888, 111.984], ["M6", 48.888, 111.984], ["M6", 50.888, 111.984], ["M6", 52.888, 111.984], ["M6", 54.888, 111.984], ["M6", 56.888, 111.984], ["M6", 36.888, 110.384], ["M6", 38.888, 110.384], ["M6", 40.888, 110.384], ["M6", 42.888, 110.384], ["M6", 44.888, 110.384], ["M6", 46.888, 110.384], ["M6", 48.888, 110.384], ["M6", 50.888, 110.384], ["M6", 52.888, 110.384], ["M6", 54.888, 110.384], ["M6", 56.888, 110.384], ["M6", 36.888, 108.784], ["M6", 38.888, 108.784], ["M6", 40.888, 108.784], ["M6", 42.888, 108.784], ["M6", 44.888, 108.784], ["M6", 46.888, 108.784], ["M6", 48.888, 108.784], ["M6", 50.888, 108.784], ["M6", 52.888, 108.784], ["M6", 54.888, 108.784], ["M6", 56.888, 108.784], ["M6", 36.888, 107.184], ["M6", 38.888, 107.184], ["M6", 40.888, 107.184], ["M6", 42.888, 107.184], ["M6", 44.888, 107.184], ["M6", 46.888, 107.184], ["M6", 48.888, 107.184], ["M6", 50.888, 107.184], ["M6", 52.888, 107.184], ["M6", 54.888, 107.184], ["M6", 56.888, 107.184], ["M6", 36.888, 105.584], ["M6", 38.888, 105.584], ["M6", 40.888, 105.584], ["M6", 42.888, 105.584], ["M6", 44.888, 105.584], ["M6", 46.888, 105.584], ["M6", 48.888, 105.584], ["M6", 50.888, 105.584], ["M6", 52.888, 105.584], ["M6", 54.888, 105.584], ["M6", 56.888, 105.584], ["M6", 36.888, 103.984], ["M6", 38.888, 103.984], ["M6", 40.888, 103.984], ["M6", 42.888, 103.984], ["M6", 44.888, 103.984], ["M6", 46.888, 103.984], ["M6", 48.888, 103.984], ["M6", 50.888, 103.984], ["M6", 52.888, 103.984], ["M6", 54.888, 103.984], ["M6", 56.888, 103.984], ["M6", 36.888, 102.384], ["M6", 38.888, 102.384], ["M6", 40.888, 102.384], ["M6", 42.888, 102.384], ["M6", 44.888, 102.384], ["M6", 46.888, 102.384], ["M6", 48.888, 102.384], ["M6", 50.888, 102.384], ["M6", 52.888, 102.384], ["M6", 54.888, 102.384], ["M6", 56.888, 102.384], ["M6", 36.888, 100.784], ["M6", 38.888, 100.784], ["M6", 40.888, 100.784], ["M6", 42.888, 100.784], ["M6", 44.888, 100.784], ["M6", 46.888, 100.784], ["M6", 48.888, 100.784], ["M6", 50.888, 100.784], ["M6", 52.888, 100.784], ["M6", 54.888, 100.784], ["M6", 56.888, 100.784], ["M6", 36.888, 99.184], ["M6", 38.888, 99.184], ["M6", 40.888, 99.184], ["M6", 42.888, 99.184], ["M6", 44.888, 99.184], ["M6", 46.888, 99.184], ["M6", 48.888, 99.184], ["M6", 50.888, 99.184], ["M6", 52.888, 99.184], ["M6", 54.888, 99.184], ["M6", 56.888, 99.184], ["M6", 36.888, 97.584], ["M6", 38.888, 97.584], ["M6", 40.888, 97.584], ["M6", 42.888, 97.584], ["M6", 44.888, 97.584], ["M6", 46.888, 97.584], ["M6", 48.888, 97.584], ["M6", 50.888, 97.584], ["M6", 52.888, 97.584], ["M6", 54.888, 97.584], ["M6", 56.888, 97.584], ["M6", 36.888, 95.984], ["M6", 38.888, 95.984], ["M6", 40.888, 95.984], ["M6", 42.888, 95.984], ["M6", 44.888, 95.984], ["M6", 46.888, 95.984], ["M6", 48.888, 95.984], ["M6", 50.888, 95.984], ["M6", 52.888, 95.984], ["M6", 54.888, 95.984], ["M6", 56.888, 95.984]]
sources.VSS = [["M6", 1.080, 12.280], ["M6", 3.080, 12.280], ["M6", 5.080, 12.280], ["M6", 1.080, 10.680], ["M6", 3.080, 10.680], ["M6", 5.080, 10.680], ["M6", 1.080, 9.080], ["M6", 3.080, 9.080], ["M6", 5.080, 9.080], ["M6", 1.080, 7.480], ["M6", 3.080, 7.480], ["M6", 5.080, 7.480], ["M6", 1.080, 5.880], ["M6", 3.080, 5.880], ["M6", 5.080, 5.880], ["M6", 1.080, 4.280], ["M6", 3.080, 4.280], ["M6", 5.080, 4.280], ["M6", 1.080, 2.680], ["M6", 3.080, 2.680], ["M6", 5.080, 2.680], ["M6", 1.080, 1.080], ["M6", 3.080, 1.080], ["M6", 5.080, 1.080], ["M6", 1.080, 112.940], ["M6", 3.080, 112.940], ["M6", 5.080, 112.940], ["M6", 1.080, 111.340], ["M6", 3.080, 111.340], ["M6", 5.080, 111.340], ["M6", 1.080, 109.740], ["M6", 3.080, 109.740], ["M6", 5.080, 109.740], ["M6", 1.080, 108.140], ["M6", 3.080, 108.140], ["M6", 5.080, 108.140], ["M6", 1.080, 106.540], ["M6", 3.080, 106.540], ["M6", 5.080, 106.540], ["M6", 1.080, 104.940], ["M6", 3.080, 104.940], ["M6", 5.080, 104.940], ["M6", 1.080, 103.340], ["M6", 3.080, 103.340], ["M6", 5.080, 103.340], ["M6", 1.080, 101.740], ["M6", 3.080, 101.740], ["M6", 5.080, 101.740], ["M6", 1.080, 100.140], ["M6", 3.080, 100.140], ["M6", 5.080, 100.140], ["M6", 1.080, 98.540], ["M6", 3.080, 98.540], ["M6", 5.080, 98.540], ["M6", 1.080, 96.940], ["M6", 3.080, 96.940], ["M6", 5.080, 96.940], ["M6", 1.080, 95.340], ["M6", 3.080, 95.340], ["M6", 5.080, 95.340], ["M6", 36.888, 62.940], ["M6", 38.888, 62.940], ["M6", 40.888, 62.940], ["M6", 42.888, 62.940], ["M6", 44.888, 62.940], ["M6", 46.888, 62.940], ["M6", 48.888, 62.940], ["M6", 50.888, 62.940], ["M6", 52.888, 62.940], ["M6", 54.888, 62.940], ["M6", 56.888, 62.940], ["M6", 36.888, 61.340], ["M6", 38.888, 61.340], ["M6", 40.888, 61.340], ["M6", 42.888, 61.340], ["M6", 44.888, 61.340], ["M6", 46.888, 61.340], ["M6", 48.888, 61.340], ["M6", 50.888, 61.340], ["M6", 52.888, 61.340], ["M6", 54.888, 61.340], ["M6", 56.888, 61.340], ["M6", 36.888, 59.740], ["M6", 38.888, 59.740], ["M6", 40.888, 59.740], ["M6", 42.888, 59.740], ["M6", 44.888, 59.740], ["M6", 46.888, 59.740], ["M6", 48.888, 59.740], ["M6", 50.888, 59.740], ["M6", 52.888, 59.740], ["M6", 54.888, 59.740], ["M6", 56.888, 59.740], ["M6", 36.888, 58.140], ["M6", 38.888, 58.140], ["M6", 40.888, 58.140], ["M6", 42.888, 58.140], ["M6", 44.888, 58.140], ["M6", 46.888, 58.140], ["M6", 48.888, 58.140], ["M6", 50.888, 58.140], ["M6", 52.888, 58.140], ["M6", 54.888, 58.140], ["M6", 56.888, 58.140], ["M6", 36.888, 56.540], ["M6", 38.888, 56.540], ["M6", 40.888, 56.540], ["M6", 42.888, 56.540], ["M6", 44.888, 56.540], ["M6", 46.888, 56.540], ["M6", 48.888, 56.540], ["M6", 50.888, 56.540], ["M6", 52.888, 56.540], ["M6", 54.888, 56.540], ["M6", 56.888, 56.540], ["M6", 36.888, 54.940], ["M6", 38.888, 54.940], ["M6", 40.888, 54.940], ["M6", 42.888, 54.940], ["M6", 44.888, 54.940], ["M6", 46.888, 54.940], ["M6", 48.888, 54.940], ["M6", 50.888, 54.940], ["M6", 52.888, 54.940], ["M6", 54.888, 54.940], ["M6", 56.888, 54.940], ["M6", 36.888, 53.340], ["M6", 38.888, 53.340], ["M6", 40.888, 53.340], ["M6", 42.888, 53.340], ["M6", 44.888, 53.340], ["M6", 46.888, 53.340], ["M6", 48.888, 53.340], ["M6", 50.888, 53.340], ["M6", 52.888, 53.340], ["M6", 54.888, 53.340], ["M6", 56.888, 53.340], ["M6", 36.888, 51.740], ["M6", 38.888, 51.740], ["M6", 40.888, 51.740], ["M6", 42.888, 51.740], ["M6", 44.888, 51.740], ["M6", 46.888, 51.740], ["M6", 48.888, 51.740], ["M6", 50.888, 51.740], ["M6", 52.888, 51.740], ["M6", 54.888, 51.740], ["M6", 56.888, 51.740], ["M6", 36.888, 50.140], ["M6", 38.888, 50.140], ["M6", 40.888, 50.140], ["M6", 42.888, 50.140], ["M6", 44.888, 50.140], ["M6", 46.888, 50.140], ["M6", 48.888, 50.140], ["M6", 50.888, 50.140], ["M6", 52.888, 50.140], ["M6", 54.888, 50.140], ["M6", 56.888, 50.140], ["M6", 36.888, 48.540], ["M6", 38.888, 48.540], ["M6", 40.888, 48.540], ["M6", 42.888, 48.540], ["M6", 44.888, 48.540], ["M6", 46.888, 48.540], ["M6", 48.888, 48.540], ["M6", 50.888, 48.540], ["M6", 52.888, 48.540], ["M6", 54.888, 48.540], ["M6", 56.888, 48.540], ["M6", 36.888, 46.940], ["M6", 38.888, 46.940], ["M6", 40.888, 46.940], ["M6", 42.888, 46.940], ["M6", 44.888, 46.940], ["M6", 46.888, 46.940], ["M6", 48.888, 46.940], ["M6", 50.888, 46.940], ["M6", 52.888, 46.940], ["M6", 54.888, 46.940], ["M6", 56.888, 46.940], ["M6", 36.888, 45.340], ["M6", 38.888, 45.340], ["M6", 40.888, 45.340], ["M6", 42.888, 45.340], ["M6", 44.888, 45.340], ["M6", 46.888, 45.340], ["M6", 48.888, 45.340], ["M6", 50.888, 45.340], ["M6", 52.888, 45.340], ["M6", 54.888, 45.340], ["M6", 56.888, 45.340]]
